Stage report of run r06c
========================

``scripts/stage_report.tcl`` on run r06c's final database (commit
883e379), run by ``make signoff``. The routed wires are extracted as
sign-off extracts them, with the capacitance scaled by 1.12 for the slow
corner, and the func constraints are read with the clock tree built. Its
worst stage agrees with the sign-off command's setup figure for the same
run (+0.1097 ns). The report as written::

    Chebba-PID stage report, slow corner, parasitics extracted from the routed wires, capacitance x1.12
    database build/flow/6_final.odb
    
    stage    endpoints   wns (ns)    tns (ns)  worst path
    in             315      0.760       0.000  trk_in_sop -> u_ingress.in_open_tag_q[8]_reg/D
    wr            1247      0.632       0.000  u_config.cfg_write_llr_q_reg/Q -> u_buffer.wr_stage_valid_q_reg_clone16/D
    rd             512      0.110       0.000  u_buffer.u_bank0_high.u_macro/A_DOUT[61] -> u_buffer.rd_layer_q[1]_reg_clone10/D
    gs             260      0.828       0.000  u_buffer.rd_layer_q[0]_reg_clone19/Q -> u_gain_array.gs_gain_q[0]_reg/D
    m1             368      2.454       0.000  u_gain_array.gs_charge_q[106]_reg/Q -> u_gain_array.m1_sum_q[210]_reg/D
    m2             155      1.552       0.000  u_gain_array.m1_sum_q[87]_reg/Q -> u_gain_array.m2_product_q[54]_reg/D
    ac1            141      0.796       0.000  u_gain_array.m2_part_q_reg/Q -> u_accumulator.ac1_sum_q[71]_reg/D
    ac2             48      1.714       0.000  u_accumulator.ac1_part_q_reg_clone2/Q -> u_accumulator.ac2_window_q[15]_reg/D
    cl1            271      0.823       0.000  u_gain_array.m2_product_q[78]_reg/Q -> u_cluster.cl1_sum_q[115]_reg/D
    cl2             39      0.510       0.000  u_cluster.cl1_sum_q[28]_reg/Q -> u_cluster.cl2_max_q[11]_reg/D
    cl3             35      2.553       0.000  u_cluster.cl3_max_q[8]_reg/Q -> u_cluster.cl3_max_q[2]_reg/D
    th1             49      0.187       0.000  u_accumulator.ac2_window_q[35]_reg/Q -> u_cluster.th1_lcode_q[0]_reg/D
    th2             24      1.446       0.000  u_cluster.th1_sum_q[2]_reg/Q -> u_cluster.th2_address_q[1]_reg/D
    la              43      4.939       0.000  u_config.cfg_table_data_q[11]_reg/Q -> u_lookup.u_llr_table.u_macro/A_DIN[11]
    lk              35      1.911       0.000  u_lookup.u_llr_table.u_macro/A_DOUT[7] -> u_lookup.lk_ratio_q[7]_reg/D
    cb              78      1.562       0.000  u_lookup.lk_first_q_reg_clone2/Q -> u_combiner.u_prob_table.u_macro/A_ADDR[1]
    pr              34      1.230       0.000  u_combiner.u_prob_table.u_macro/A_DOUT[3] -> u_combiner.pr_probability_q[3]_reg/D
    rs              33      3.511       0.000  u_config.cfg_trigger_q[1]_reg/Q -> u_combiner.rs_data_q[6]_reg/D
    cfg           1693      1.529       0.000  u_buffer.rd_word_q[127]_reg/Q -> u_config.cfg_table_data_q[14]_reg/D
    evt1           144      1.884       0.000  evt_in[53] -> evt1_data_q[53]_reg/D
    evt2           144      4.405       0.000  evt1_data_q[58]_reg/Q -> evt2_data_q[58]_reg/D
    sync             1      6.595       0.000  u_reset_sync.sync_meta_q_reg/Q -> u_reset_sync.sync_out_q_reg/D
    outputs        178      2.860       0.000  u_combiner.rs_data_q[6]_reg/Q -> res_data[6]
    gates          367      1.299       0.000  trk_in_sop -> u_ingress.u_beat1_gate.u_cell_clone10/GATE
    other            0          -           -  -
    
    5308 scan data and enable pins and 28 path-delay endpoints left out
    PASS: every planned stage has endpoints
