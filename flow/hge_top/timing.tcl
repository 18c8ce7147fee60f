# Placed hge_top timing by mode

set platform $::env(FLOW_HOME)/platforms/asap7
set report_dir $::env(HGE_TOP_REPORTS)
file mkdir $report_dir

# read the slow corner and the placed layout
foreach vt {L R} {
  foreach group [list AO_${vt}VT_SS_nldm_211120 INVBUF_${vt}VT_SS_nldm_220122 OA_${vt}VT_SS_nldm_211120 \
                   SIMPLE_${vt}VT_SS_nldm_211120] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$group.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_liberty $::env(HGE_SLICE_LIB)
read_db $::env(HGE_TOP_ODB)
source $platform/setRC.tcl

# time one mode
set mode $::env(HGE_TOP_MODE)
read_sdc $::env(HGE_ROOT)/constraints/hge_top/$mode.sdc
estimate_parasitics -placement

report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $report_dir/$mode.setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/$mode.hold.rpt
check_setup -verbose > $report_dir/$mode.check.rpt
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
puts [format "timing: %s setup %.1f ps, tns %.1f ps, hold %.1f ps" $mode $setup $tns $hold]
