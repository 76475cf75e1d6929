# ============================================================================
# gating.tcl  Ungated model of one unit with its group checks
# ============================================================================

# Arguments: harness top, then the sources, which may begin with a
# parameter override of the harness for read_slang (-G BANK=1). The clock
# gate model is read first and kept as a cell until the checks are in
# place, because its gated_clk names the group of every flop.
set top [lindex $argv 0]
set sources [lrange $argv 1 end]

yosys read_verilog -sv hts_clock_gate.sv
yosys read_slang --top $top {*}$sources
yosys hierarchy -top $top

# Undriven nets of the harness and the SRAM models carry arbitrary values.
# The RTL's own assertions belong to other proofs.
yosys setundef -anyseq
yosys chformal -remove a:src=hts_*

# Ungated netlist, every flop in its base type
yosys proc
yosys setattr -mod -set keep_hierarchy 1 hts_clock_gate
yosys flatten
yosys memory -nomap
yosys memory_map
yosys opt_clean
yosys dffunmap
yosys write_json unit.json

exec python3 gating.py unit.json checked.json --top $top --report groups.txt --groups groups.json

yosys design -reset
yosys read_json checked.json
yosys setattr -mod -unset keep_hierarchy hts_clock_gate
yosys hierarchy -top $top
yosys flatten
yosys opt_clean
