.. Written by make handoff (scripts/handoff_figures.py) from build/hts_b2.

The layout in ``build/hts_b2`` is 1,122.24 um wide and 1,564.92 um tall (1.756
mm2), and its LEF view gives 1,122.24 by 1,564.92 um. It has 174 signal pins,
placed as listed below. Positions are pin centres along the edge, from the
west end of the north and south edges and from the south end of the west and
east edges.

==================  ======  =====  ======  =====  =========  ========
Pins                Dir     Side   Layer   Count  From (um)  To (um)
==================  ======  =====  ======  =====  =========  ========
``sts_word[23:0]``  output  west   Metal3  24     612.57     757.47
``sts_valid``       output  west   Metal3  1      763.77     763.77
``chg_ready``       output  west   Metal3  1      770.07     770.07
``clk``             input   west   Metal3  1      782.67     782.67
``rst_n``           input   west   Metal3  1      795.27     795.27
``chg_len[13:0]``   input   west   Metal3  14     807.87     889.77
``chg_port[3:0]``   input   west   Metal3  4      896.07     914.97
``chg_evc[7:0]``    input   west   Metal3  8      921.27     965.37
``chg_queue[9:0]``  input   west   Metal3  10     971.67     1,028.37
``chg_valid``       input   west   Metal3  1      1,034.67   1,034.67
``hresetn``         input   north  Metal4  1      47.76      47.76
``hsel``            input   north  Metal4  1      52.56      52.56
``htrans[1:0]``     input   north  Metal4  2      57.36      62.16
``hwrite``          input   north  Metal4  1      66.96      66.96
``hsize[2:0]``      input   north  Metal4  3      71.76      81.36
``hburst[2:0]``     input   north  Metal4  3      86.16      95.76
``hprot[3:0]``      input   north  Metal4  4      100.56     114.96
``hready``          input   north  Metal4  1      119.76     119.76
``haddr[7:0]``      input   north  Metal4  8      124.56     158.16
``hclk``            input   north  Metal4  1      167.76     167.76
``hwdata[31:0]``    input   north  Metal4  32     177.36     326.16
``hreadyout``       output  north  Metal4  1      330.96     330.96
``hresp``           output  north  Metal4  1      335.76     335.76
``hrdata[31:0]``    output  north  Metal4  32     340.56     489.36
``scan_in[7]``      input   north  Metal4  1      498.96     498.96
``scan_out[7]``     output  north  Metal4  1      503.76     503.76
``test_mode``       input   south  Metal4  1      47.76      47.76
``scan_en``         input   south  Metal4  1      57.36      57.36
``scan_in[6:0]``    input   south  Metal4  7      76.56      191.76
``scan_out[6:0]``   output  south  Metal4  7      86.16      201.36
==================  ======  =====  ======  =====  =========  ========
