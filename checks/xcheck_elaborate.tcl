yosys -import

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set output $::env(XCHECK_OUTPUT)
set sources [split [string trim $::env(XCHECK_SOURCES)]]

# The macros and the clock gate cell stay black boxes, so the simulation takes their own models.
foreach macro {fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64} {
    read_liberty -lib $lib_dir/$macro.lib
}
read_liberty -lib $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

read_slang --top frt --keep-hierarchy --ignore-assertions {*}$sources
hierarchy -check -top frt

# Processes only, with no optimisation that could change how an unknown value travels
yosys proc
opt_clean
write_verilog -noattr $output
