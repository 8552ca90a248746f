# Static IR results of the final layout, one supply net

set net $::env(IR_NET)
set out $::env(IR_OUT)
set def [expr {[info exists ::env(IR_DEF)] ? $::env(IR_DEF) : "build/flow/final/wellfleet_fec.def"}]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macros {RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_1024x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist}
file mkdir $out

# Read the layout with the flow's technology LEF, whose via rules the layout names
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}
read_def $def

# Read the typical corner and the functional constraints
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# Solve the net, fed at its tap pins, with the power of every instance at the default activity, or at
# the activity of a sign-off run's workload (IR_ACTIVITY_FILE), where the default's clocks that never
# stop draw twice that workload's power
if {[info exists ::env(IR_ACTIVITY_FILE)]} {
  namespace eval ::so {}
  set_cmd_units -time ns -capacitance pF -resistance kOhm
  source $::env(IR_ACTIVITY_FILE)
  puts "ir results: activity from $::env(IR_ACTIVITY_FILE)"
}
set_pdnsim_net_voltage -net VDD -voltage 1.2
set_pdnsim_net_voltage -net VSS -voltage 0.0
analyze_power_grid -net $net -voltage_file $out/$net.voltage.csv -enable_em -em_outfile $out/$net.current.csv
puts "ir results: $net solved from $def into $out"
