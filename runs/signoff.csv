name,figure,value
nlss_diffusion,bench_bypass_from_ns,129.204
nlss_diffusion,bench_bypass_steady_first_row,10
nlss_diffusion,bench_bypass_steady_from_ns,484.404
nlss_diffusion,bench_bypass_steady_rows,6
nlss_diffusion,bench_bypass_steady_to_ns,697.525
nlss_diffusion,bench_bypass_to_ns,1026.08
nlss_diffusion,bench_cycles,204897
nlss_diffusion,bench_idle_from_ns,210.456
nlss_diffusion,bench_idle_to_ns,17974
nlss_diffusion,bench_pass_cycles,204897
nlss_diffusion,bench_pass_from_ns,100.788
nlss_diffusion,bench_pass_to_ns,182048
nlss_diffusion,cell_area_um2,2904.89
nlss_diffusion,core_area_um2,12546.7
nlss_diffusion,die_area_um2,13064.7
nlss_diffusion,excepted_endpoints,0
nlss_diffusion,exceptions,1
nlss_diffusion,hold_slack_ns,-0.019511
nlss_diffusion,period_ns,0.8889
nlss_diffusion,power_mw,51.348
nlss_diffusion,setup_slack_ns,0.032012
nlss_diffusion,synth_cells,15853
nlss_diffusion,timed_endpoints,21748
nlss_diffusion,wire_length_um,111060
nlss_diffusion_1200,bench_bypass_from_ns,121.347
nlss_diffusion_1200,bench_bypass_steady_first_row,10
nlss_diffusion_1200,bench_bypass_steady_from_ns,454.947
nlss_diffusion_1200,bench_bypass_steady_rows,6
nlss_diffusion_1200,bench_bypass_steady_to_ns,655.106
nlss_diffusion_1200,bench_bypass_to_ns,963.687
nlss_diffusion_1200,bench_cycles,204897
nlss_diffusion_1200,bench_idle_from_ns,197.658
nlss_diffusion_1200,bench_idle_to_ns,16881
nlss_diffusion_1200,bench_pass_cycles,204897
nlss_diffusion_1200,bench_pass_from_ns,94.659
nlss_diffusion_1200,bench_pass_to_ns,170978
nlss_diffusion_1200,cell_area_um2,2987.95
nlss_diffusion_1200,core_area_um2,12546.7
nlss_diffusion_1200,die_area_um2,13064.7
nlss_diffusion_1200,excepted_endpoints,0
nlss_diffusion_1200,exceptions,1
nlss_diffusion_1200,hold_slack_ns,0.010144
nlss_diffusion_1200,period_ns,0.8333
nlss_diffusion_1200,power_mw,54.9139
nlss_diffusion_1200,setup_slack_ns,0.031078
nlss_diffusion_1200,synth_cells,16745
nlss_diffusion_1200,timed_endpoints,21766
nlss_diffusion_1200,wire_length_um,110917
nlss_diffusion_1200_eco,bench_bypass_from_ns,121.347
nlss_diffusion_1200_eco,bench_bypass_steady_first_row,10
nlss_diffusion_1200_eco,bench_bypass_steady_from_ns,454.947
nlss_diffusion_1200_eco,bench_bypass_steady_rows,6
nlss_diffusion_1200_eco,bench_bypass_steady_to_ns,655.106
nlss_diffusion_1200_eco,bench_bypass_to_ns,963.687
nlss_diffusion_1200_eco,bench_cycles,204897
nlss_diffusion_1200_eco,bench_idle_from_ns,197.658
nlss_diffusion_1200_eco,bench_idle_to_ns,16881
nlss_diffusion_1200_eco,bench_pass_cycles,204897
nlss_diffusion_1200_eco,bench_pass_from_ns,94.659
nlss_diffusion_1200_eco,bench_pass_to_ns,170978
nlss_diffusion_1200_eco,cell_area_um2,2973.9
nlss_diffusion_1200_eco,core_area_um2,12546.7
nlss_diffusion_1200_eco,die_area_um2,13064.7
nlss_diffusion_1200_eco,excepted_endpoints,0
nlss_diffusion_1200_eco,exceptions,1
nlss_diffusion_1200_eco,hold_slack_ns,0.010085
nlss_diffusion_1200_eco,period_ns,0.8333
nlss_diffusion_1200_eco,power_mw,54.7181
nlss_diffusion_1200_eco,setup_slack_ns,0.020472
nlss_diffusion_1200_eco,synth_cells,16745
nlss_diffusion_1200_eco,timed_endpoints,21766
nlss_diffusion_1200_eco,wire_length_um,110797
nlss_diffusion_eco,bench_bypass_from_ns,129.204
nlss_diffusion_eco,bench_bypass_steady_first_row,10
nlss_diffusion_eco,bench_bypass_steady_from_ns,484.404
nlss_diffusion_eco,bench_bypass_steady_rows,6
nlss_diffusion_eco,bench_bypass_steady_to_ns,697.525
nlss_diffusion_eco,bench_bypass_to_ns,1026.08
nlss_diffusion_eco,bench_cycles,204897
nlss_diffusion_eco,bench_idle_from_ns,210.456
nlss_diffusion_eco,bench_idle_to_ns,17974
nlss_diffusion_eco,bench_pass_cycles,204897
nlss_diffusion_eco,bench_pass_from_ns,100.788
nlss_diffusion_eco,bench_pass_to_ns,182048
nlss_diffusion_eco,cell_area_um2,2905.05
nlss_diffusion_eco,core_area_um2,12546.7
nlss_diffusion_eco,die_area_um2,13064.7
nlss_diffusion_eco,excepted_endpoints,0
nlss_diffusion_eco,exceptions,1
nlss_diffusion_eco,hold_slack_ns,0.00972
nlss_diffusion_eco,period_ns,0.8889
nlss_diffusion_eco,power_mw,51.348
nlss_diffusion_eco,setup_slack_ns,0.032012
nlss_diffusion_eco,synth_cells,15853
nlss_diffusion_eco,timed_endpoints,21748
nlss_diffusion_eco,wire_length_um,111060
nlss_top,bench_bypass_from_ns,129.204
nlss_top,bench_bypass_steady_first_row,10
nlss_top,bench_bypass_steady_from_ns,484.404
nlss_top,bench_bypass_steady_rows,6
nlss_top,bench_bypass_steady_to_ns,697.525
nlss_top,bench_bypass_to_ns,1026.08
nlss_top,bench_cycles,204897
nlss_top,bench_idle_from_ns,210.456
nlss_top,bench_idle_to_ns,17974
nlss_top,bench_pass_cycles,204897
nlss_top,bench_pass_from_ns,100.788
nlss_top,bench_pass_to_ns,182048
nlss_top,cell_area_um2,2838.23
nlss_top,core_area_um2,78326.7
nlss_top,die_area_um2,79599.6
nlss_top,excepted_endpoints,104
nlss_top,exceptions,10
nlss_top,hold_slack_ns,-0.07368
nlss_top,max_delays_ns,12.6667
nlss_top,period_ns,0.8889
nlss_top,power_mw,251.183
nlss_top,setup_slack_ns,0.054862
nlss_top,synth_cells,12641
nlss_top,timed_endpoints,24922
nlss_top,wire_length_um,188755
nlss_top_1200,bench_bypass_from_ns,121.347
nlss_top_1200,bench_bypass_steady_first_row,10
nlss_top_1200,bench_bypass_steady_from_ns,454.947
nlss_top_1200,bench_bypass_steady_rows,6
nlss_top_1200,bench_bypass_steady_to_ns,655.106
nlss_top_1200,bench_bypass_to_ns,963.687
nlss_top_1200,bench_cycles,204897
nlss_top_1200,bench_idle_from_ns,197.658
nlss_top_1200,bench_idle_to_ns,16881
nlss_top_1200,bench_pass_cycles,204897
nlss_top_1200,bench_pass_from_ns,94.659
nlss_top_1200,bench_pass_to_ns,170978
nlss_top_1200,cell_area_um2,2856
nlss_top_1200,core_area_um2,78326.7
nlss_top_1200,die_area_um2,79599.6
nlss_top_1200,excepted_endpoints,104
nlss_top_1200,exceptions,10
nlss_top_1200,hold_slack_ns,0.007871
nlss_top_1200,max_delays_ns,12.4999
nlss_top_1200,period_ns,0.8333
nlss_top_1200,power_mw,268.668
nlss_top_1200,setup_slack_ns,0.073873
nlss_top_1200,synth_cells,12714
nlss_top_1200,timed_endpoints,24932
nlss_top_1200,wire_length_um,183852
nlss_top_1200_eco,bench_bypass_from_ns,121.347
nlss_top_1200_eco,bench_bypass_steady_first_row,10
nlss_top_1200_eco,bench_bypass_steady_from_ns,454.947
nlss_top_1200_eco,bench_bypass_steady_rows,6
nlss_top_1200_eco,bench_bypass_steady_to_ns,655.106
nlss_top_1200_eco,bench_bypass_to_ns,963.687
nlss_top_1200_eco,bench_cycles,204897
nlss_top_1200_eco,bench_idle_from_ns,197.658
nlss_top_1200_eco,bench_idle_to_ns,16881
nlss_top_1200_eco,bench_pass_cycles,204897
nlss_top_1200_eco,bench_pass_from_ns,94.659
nlss_top_1200_eco,bench_pass_to_ns,170978
nlss_top_1200_eco,cell_area_um2,2845.7
nlss_top_1200_eco,core_area_um2,78326.7
nlss_top_1200_eco,die_area_um2,79599.6
nlss_top_1200_eco,excepted_endpoints,104
nlss_top_1200_eco,exceptions,10
nlss_top_1200_eco,hold_slack_ns,0.009216
nlss_top_1200_eco,max_delays_ns,12.4999
nlss_top_1200_eco,period_ns,0.8333
nlss_top_1200_eco,power_mw,267.762
nlss_top_1200_eco,setup_slack_ns,0.028246
nlss_top_1200_eco,synth_cells,12714
nlss_top_1200_eco,timed_endpoints,24932
nlss_top_1200_eco,wire_length_um,183765
nlss_top_eco,bench_bypass_from_ns,129.204
nlss_top_eco,bench_bypass_steady_first_row,10
nlss_top_eco,bench_bypass_steady_from_ns,484.404
nlss_top_eco,bench_bypass_steady_rows,6
nlss_top_eco,bench_bypass_steady_to_ns,697.525
nlss_top_eco,bench_bypass_to_ns,1026.08
nlss_top_eco,bench_cycles,204897
nlss_top_eco,bench_idle_from_ns,210.456
nlss_top_eco,bench_idle_to_ns,17974
nlss_top_eco,bench_pass_cycles,204897
nlss_top_eco,bench_pass_from_ns,100.788
nlss_top_eco,bench_pass_to_ns,182048
nlss_top_eco,cell_area_um2,2849.12
nlss_top_eco,core_area_um2,78326.7
nlss_top_eco,die_area_um2,79599.6
nlss_top_eco,excepted_endpoints,104
nlss_top_eco,exceptions,10
nlss_top_eco,hold_slack_ns,0.008361
nlss_top_eco,max_delays_ns,12.6667
nlss_top_eco,period_ns,0.8889
nlss_top_eco,power_mw,251.196
nlss_top_eco,setup_slack_ns,0.0396
nlss_top_eco,synth_cells,12683
nlss_top_eco,timed_endpoints,24965
nlss_top_eco,wire_length_um,192158
