name,figure,value
dfi_gearbox,bench_cycles,1609
dfi_gearbox,bench_read_gbps,320
dfi_gearbox,bench_write_gbps,320
dfi_gearbox,cell_area_um2,3765.49
dfi_gearbox,core_area_um2,43832.9
dfi_gearbox,die_area_um2,43832.9
dfi_gearbox,excepted_endpoints,1104
dfi_gearbox,exceptions,32
dfi_gearbox,hold_slack_ns,0.008149
dfi_gearbox,max_delays_ns,12.25
dfi_gearbox,period_ns,1
dfi_gearbox,power_mw,154.875
dfi_gearbox,setup_slack_ns,0.115462
dfi_gearbox,synth_cells,10914
dfi_gearbox,timed_endpoints,44607
dfi_gearbox,wire_length_um,238846
dfi_gearbox-8800,bench_cycles,1620
dfi_gearbox-8800,bench_read_gbps,352
dfi_gearbox-8800,bench_write_gbps,352
dfi_gearbox-8800,cell_area_um2,3765.49
dfi_gearbox-8800,core_area_um2,43832.9
dfi_gearbox-8800,die_area_um2,43832.9
dfi_gearbox-8800,excepted_endpoints,1104
dfi_gearbox-8800,exceptions,32
dfi_gearbox-8800,hold_slack_ns,0.008149
dfi_gearbox-8800,max_delays_ns,12.159
dfi_gearbox-8800,period_ns,0.909
dfi_gearbox-8800,power_mw,163.571
dfi_gearbox-8800,setup_slack_ns,0.024462
dfi_gearbox-8800,synth_cells,10914
dfi_gearbox-8800,timed_endpoints,44607
dfi_gearbox-8800,wire_length_um,238846
dfi_gearbox-eco,bench_cycles,1619
dfi_gearbox-eco,bench_read_gbps,320
dfi_gearbox-eco,bench_write_gbps,320
dfi_gearbox-eco,cell_area_um2,3630.26
dfi_gearbox-eco,core_area_um2,43832.9
dfi_gearbox-eco,die_area_um2,43832.9
dfi_gearbox-eco,excepted_endpoints,1088
dfi_gearbox-eco,exceptions,32
dfi_gearbox-eco,hold_slack_ns,0.011556
dfi_gearbox-eco,max_delays_ns,12.25
dfi_gearbox-eco,period_ns,1
dfi_gearbox-eco,power_mw,214.199
dfi_gearbox-eco,setup_slack_ns,0.175383
dfi_gearbox-eco,synth_cells,10853
dfi_gearbox-eco,timed_endpoints,44409
dfi_gearbox-eco,wire_length_um,229117
dfi_subchannel,bench_cycles,1619
dfi_subchannel,bench_read_gbps,320
dfi_subchannel,bench_write_gbps,320
dfi_subchannel,cell_area_um2,3720.17
dfi_subchannel,core_area_um2,5790.56
dfi_subchannel,die_area_um2,6133.37
dfi_subchannel,excepted_endpoints,2152
dfi_subchannel,exceptions,17
dfi_subchannel,hold_slack_ns,0.018928
dfi_subchannel,max_delays_ns,12.25
dfi_subchannel,period_ns,1
dfi_subchannel,power_mw,7.50325
dfi_subchannel,setup_slack_ns,0.32711
dfi_subchannel,synth_cells,15214
dfi_subchannel,timed_endpoints,37134
dfi_subchannel,wire_length_um,122745
dfi_subchannel-8800,bench_cycles,1620
dfi_subchannel-8800,bench_read_gbps,352
dfi_subchannel-8800,bench_write_gbps,352
dfi_subchannel-8800,cell_area_um2,3785.74
dfi_subchannel-8800,core_area_um2,5790.56
dfi_subchannel-8800,die_area_um2,6133.37
dfi_subchannel-8800,excepted_endpoints,2160
dfi_subchannel-8800,exceptions,17
dfi_subchannel-8800,hold_slack_ns,0.00724
dfi_subchannel-8800,max_delays_ns,12.159
dfi_subchannel-8800,period_ns,0.909
dfi_subchannel-8800,power_mw,8.2981
dfi_subchannel-8800,setup_slack_ns,0.256985
dfi_subchannel-8800,synth_cells,15235
dfi_subchannel-8800,timed_endpoints,37176
dfi_subchannel-8800,wire_length_um,120726
dfi_subchannel-eco,bench_cycles,1609
dfi_subchannel-eco,bench_read_gbps,320
dfi_subchannel-eco,bench_write_gbps,320
dfi_subchannel-eco,cell_area_um2,3785.74
dfi_subchannel-eco,core_area_um2,5790.56
dfi_subchannel-eco,die_area_um2,6133.37
dfi_subchannel-eco,excepted_endpoints,2160
dfi_subchannel-eco,exceptions,17
dfi_subchannel-eco,hold_slack_ns,0.00724
dfi_subchannel-eco,max_delays_ns,12.25
dfi_subchannel-eco,period_ns,1
dfi_subchannel-eco,power_mw,7.56859
dfi_subchannel-eco,setup_slack_ns,0.347985
dfi_subchannel-eco,synth_cells,15235
dfi_subchannel-eco,timed_endpoints,37176
dfi_subchannel-eco,wire_length_um,120726
