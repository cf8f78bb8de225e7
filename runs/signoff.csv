name,figure,value
nordend_rfc,bench_coding_error_per_block,5404
nordend_rfc,bench_encoded_blocks_per_kcycle,4000
nordend_rfc,bench_fetch_words_per_kcycle,8000
nordend_rfc,bench_partner_late_10_beats_per_kcycle,1000
nordend_rfc,bench_partner_late_10_blocks_per_kcycle,4000
nordend_rfc,bench_partner_late_10_full_beats_per_kcycle,1000
nordend_rfc,bench_partner_late_11_beats_per_kcycle,1000
nordend_rfc,bench_partner_late_11_blocks_per_kcycle,4000
nordend_rfc,bench_partner_late_11_full_beats_per_kcycle,1000
nordend_rfc,bench_partner_late_4_beats_per_kcycle,1000
nordend_rfc,bench_partner_late_4_blocks_per_kcycle,4000
nordend_rfc,bench_partner_late_4_full_beats_per_kcycle,1000
nordend_rfc,cell_area_um2,21906.4
nordend_rfc,core_area_um2,58762.3
nordend_rfc,die_area_um2,212418
nordend_rfc,excepted_endpoints,912
nordend_rfc,exceptions,16
nordend_rfc,hold_slack_ns,0.007725
nordend_rfc,max_delays_ns,9.6734
nordend_rfc,period_ns,0.6734
nordend_rfc,power_mw,381.535
nordend_rfc,setup_slack_ns,0.00172
nordend_rfc,synth_cells,93505
nordend_rfc,timed_endpoints,138982
nordend_rfc,wire_length_um,2.17516e+06
rfc_bank,bench_coding_error_per_block,5404
rfc_bank,bench_encoded_blocks_per_kcycle,4000
rfc_bank,bench_fetch_words_per_kcycle,8000
rfc_bank,bench_partner_late_10_beats_per_kcycle,1000
rfc_bank,bench_partner_late_10_blocks_per_kcycle,4000
rfc_bank,bench_partner_late_10_full_beats_per_kcycle,1000
rfc_bank,bench_partner_late_11_beats_per_kcycle,1000
rfc_bank,bench_partner_late_11_blocks_per_kcycle,4000
rfc_bank,bench_partner_late_11_full_beats_per_kcycle,1000
rfc_bank,bench_partner_late_4_beats_per_kcycle,1000
rfc_bank,bench_partner_late_4_blocks_per_kcycle,4000
rfc_bank,bench_partner_late_4_full_beats_per_kcycle,1000
rfc_bank,cell_area_um2,6448.31
rfc_bank,core_area_um2,16798.5
rfc_bank,die_area_um2,16798.5
rfc_bank,excepted_endpoints,276
rfc_bank,exceptions,14
rfc_bank,hold_slack_ns,0.006381
rfc_bank,max_delays_ns,17.3406
rfc_bank,period_ns,0.6734
rfc_bank,power_mw,34.9832
rfc_bank,setup_slack_ns,0.010923
rfc_bank,synth_cells,30245
rfc_bank,timed_endpoints,32938
rfc_bank,wire_length_um,339784
