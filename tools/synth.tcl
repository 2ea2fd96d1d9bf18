# Synthesis of the block with gatesyn, run as: gatesyn tools/synth.tcl
# Inputs come from the environment that tools/tools.mk sets.

set top      $::env(SYNTH_TOP)
set sources  $::env(SYNTH_FILES)
set sdc      $::env(SYNTH_SDC)
set out      $::env(SYNTH_OUT)
set platform $::env(PLATFORM_DIR)
set lib_dir  $::env(SYNTH_LIB_DIR)
set macro_lib_dir $platform/lib/NLDM

set_thread_count $::env(SYNTH_THREADS)

# Slow corner of the updated kit, LVT first so that it sets the units and takes the flops
foreach vt {L SL} {
  set tag [expr {$vt eq "L" ? "LVT" : "SLVT"}]
  read_liberty $lib_dir/asap7sc7p5t_AO_${tag}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${tag}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${tag}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${tag}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${tag}_SS_nldm_220123.lib
}

# Macros last
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_128x64 fakeregfile_128x64} {
  read_liberty $macro_lib_dir/$macro.lib
}

# Cells the layout may not use
# DFFHQx4 has no scan twin and the resettable flop has no scan version, so both stay out
# to let the layout swap every flop for SDFH. SLVT sequential cells stay out, since flops
# and clock gates are LVT.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
set_dont_use {SDF* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL* ICG*}
set_dont_use {DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL}

# Register handling for the equivalence check
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# Instantiated clock gates stay, an always-enabled one too
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

file mkdir $out/reports

# Aim at 80% of the period
# The estimate ran about 20% short of the placed timing on the first layout, and at the full
# period synthesis built ripple adders and linear picks that placement could not recover.
set_layout_estimate -figures {aim 0.8}
synthesize -stages $out/stages
write_hints $out/hints
write_netlist $out/$top.v
write_register_record $out/$top.registers.tsv

report_results > $out/reports/results.txt
report_cell_usage > $out/reports/cell_usage.txt
report_design_area > $out/reports/area.txt
