name,figure,value
mandyas_acl,bench_cycles_per_packet,2
mandyas_acl,bench_key_to_action_cycles,18
mandyas_acl,cell_area_um2,12982.6
mandyas_acl,core_area_um2,54606.2
mandyas_acl,die_area_um2,56771
mandyas_acl,excepted_endpoints,0
mandyas_acl,exceptions,1
mandyas_acl,hold_slack_ns,0.008533
mandyas_acl,period_ns,0.941
mandyas_acl,power_mw,111.916
mandyas_acl,setup_slack_ns,0.018084
mandyas_acl,synth_cells,82118
mandyas_acl,timed_endpoints,63176
mandyas_acl,wire_length_um,808617
