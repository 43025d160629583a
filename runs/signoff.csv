name,figure,value
sharpbill_bre,bench_re_per_cycle,4
sharpbill_bre,bench_report_latency_cycles,125
sharpbill_bre,cell_area_um2,20504
sharpbill_bre,core_area_um2,42016.1
sharpbill_bre,die_area_um2,42924.5
sharpbill_bre,excepted_endpoints,9704
sharpbill_bre,exceptions,8
sharpbill_bre,hold_slack_ns,0.010001
sharpbill_bre,max_delays_ns,10.904
sharpbill_bre,period_ns,0.904
sharpbill_bre,power_mw,99.4509
sharpbill_bre,setup_slack_ns,0.003347
sharpbill_bre,synth_cells,117057
sharpbill_bre,timed_endpoints,78085
sharpbill_bre,wire_length_um,1.14147e+06
