diff -ru a/constraints/hts_fast.sdc b/constraints/hts_fast.sdc
--- a/constraints/hts_fast.sdc
+++ b/constraints/hts_fast.sdc
@@ -10,7 +10,8 @@
 create_clock -name hclk -period 10.0 [get_ports hclk]
 
 set_clock_uncertainty -setup 0.19 [get_clocks {clk hclk}]
-set_clock_uncertainty -hold  0.04 [get_clocks {clk hclk}]
+# The production stepping's aging review raises hold uncertainty to 60 ps.
+set_clock_uncertainty -hold  0.06 [get_clocks {clk hclk}]
 
 # ----------------------------------------------------------------------------
 # Mode
@@ -32,9 +33,9 @@
 set_timing_derate -early 0.95 -net_delay
 set_timing_derate -late  1.05 -net_delay
 
-set_max_transition 1.5 [current_design]
-# The clock tree is frozen in the production ECO, which tightens the
-# transition limit to 1.0 ns, so the clock paths are held to it already.
+# The production stepping's transition limit, which the clock tree was
+# built to in the base revision
+set_max_transition 1.0 [current_design]
 set_max_transition 1.0 -clock_path [all_clocks]
 
 set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
diff -ru a/constraints/hts_func.sdc b/constraints/hts_func.sdc
--- a/constraints/hts_func.sdc
+++ b/constraints/hts_func.sdc
@@ -10,7 +10,8 @@
 create_clock -name hclk -period 10.0 [get_ports hclk]
 
 set_clock_uncertainty -setup 0.19 [get_clocks {clk hclk}]
-set_clock_uncertainty -hold  0.04 [get_clocks {clk hclk}]
+# The production stepping's aging review raises hold uncertainty to 60 ps.
+set_clock_uncertainty -hold  0.06 [get_clocks {clk hclk}]
 
 # ----------------------------------------------------------------------------
 # Mode
@@ -32,9 +33,9 @@
 set_timing_derate -early 0.95 -net_delay
 set_timing_derate -late  1.05 -net_delay
 
-set_max_transition 1.5 [current_design]
-# The clock tree is frozen in the production ECO, which tightens the
-# transition limit to 1.0 ns, so the clock paths are held to it already.
+# The production stepping's transition limit, which the clock tree was
+# built to in the base revision
+set_max_transition 1.0 [current_design]
 set_max_transition 1.0 -clock_path [all_clocks]
 
 set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
diff -ru a/constraints/hts_shift.sdc b/constraints/hts_shift.sdc
--- a/constraints/hts_shift.sdc
+++ b/constraints/hts_shift.sdc
@@ -10,7 +10,8 @@
 create_clock -name hclk -period 40.0 [get_ports hclk]
 
 set_clock_uncertainty -setup 0.19 [get_clocks {clk hclk}]
-set_clock_uncertainty -hold  0.04 [get_clocks {clk hclk}]
+# The production stepping's aging review raises hold uncertainty to 60 ps.
+set_clock_uncertainty -hold  0.06 [get_clocks {clk hclk}]
 
 # ----------------------------------------------------------------------------
 # Mode
@@ -32,9 +33,9 @@
 set_timing_derate -early 0.95 -net_delay
 set_timing_derate -late  1.05 -net_delay
 
-set_max_transition 1.5 [current_design]
-# The clock tree is frozen in the production ECO, which tightens the
-# transition limit to 1.0 ns, so the clock paths are held to it already.
+# The production stepping's transition limit, which the clock tree was
+# built to in the base revision
+set_max_transition 1.0 [current_design]
 set_max_transition 1.0 -clock_path [all_clocks]
 
 set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
