Stage report of run r07c
========================

``scripts/stage_report.tcl`` on run r07c's final database, from run
r07c's checkout (commit 2ea2da7 with ``flow/scripts/eco.tcl`` of f2cbe99),
run beside ``make signoff`` on the same database. The routed wires are
extracted as sign-off extracts them, with the capacitance scaled by 1.12
for the slow corner, and the func constraints are read with the clock tree
built. Its worst stage, ``rd`` at +0.104 ns, agrees with the sign-off
command's setup figure for the same run (+0.1043 ns). The report
as written, with the database path shortened::

    Chebba-PID stage report, slow corner, parasitics extracted from the routed wires, capacitance x1.12
    database build/flow/6_final.odb

    stage    endpoints   wns (ns)    tns (ns)  worst path
    in             315      1.080       0.000  trk_in_valid -> u_ingress.in_open_tag_q[0]_reg/D
    wr            1245      0.351       0.000  u_config.cfg_write_llr_q_reg/Q -> u_buffer.wr_stage_valid_q_reg_clone6/D
    rd             510      0.104       0.000  u_buffer.u_bank0_high.u_macro/A_DOUT[60] -> u_buffer.rd_layer_q[0]_reg_clone32/D
    gs             261      0.579       0.000  u_buffer.rd_layer_q[2]_reg_clone4/Q -> u_gain_array.gs_gain_q[88]_reg/D
    m1             368      2.347       0.000  u_gain_array.gs_charge_q[104]_reg/Q -> u_gain_array.m1_sum_q[209]_reg/D
    m2             155      1.569       0.000  u_gain_array.m1_sum_q[87]_reg/Q -> u_gain_array.m2_product_q[52]_reg/D
    ac1            141      0.726       0.000  u_gain_array.m2_part_q_reg/Q -> u_accumulator.ac1_sum_q[71]_reg/D
    ac2             48      1.559       0.000  u_accumulator.ac1_part_q_reg_clone1/Q -> u_accumulator.ac2_window_q[30]_reg/D
    cl1            255      0.819       0.000  u_gain_array.m2_product_q[78]_reg/Q -> u_cluster.cl1_sum_q[115]_reg_clone1/D
    cl2             39      0.467       0.000  u_cluster.cl1_sum_q[26]_reg/Q -> u_cluster.cl2_max_q[11]_reg/D
    cl3             35      2.714       0.000  u_cluster.cl3_max_q[8]_reg/Q -> u_cluster.cl3_max_q[2]_reg/D
    th1             49      0.239       0.000  u_accumulator.ac2_window_q[35]_reg/Q -> u_cluster.th1_lcode_q[0]_reg/D
    th2             24      1.199       0.000  u_cluster.th1_sum_q[2]_reg/Q -> u_cluster.th2_address_q[1]_reg/D
    la              43      4.992       0.000  u_cluster.th2_valid_q_reg/Q -> u_lookup.u_llr_table.u_macro/A_MEN
    lk              35      2.156       0.000  u_lookup.u_llr_table.u_macro/A_DOUT[12] -> u_lookup.lk_ratio_q[12]_reg/D
    cb              78      1.126       0.000  u_combiner.cb_sum_q[1]_reg/Q -> u_combiner.u_prob_table.u_macro/A_ADDR[0]
    pr              34      1.336       0.000  u_combiner.u_prob_table.u_macro/A_DOUT[9] -> u_combiner.pr_probability_q[9]_reg/D
    rs              33      3.765       0.000  u_config.cfg_trigger_q[1]_reg/Q -> u_combiner.rs_data_q[6]_reg/D
    cfg           1699      1.568       0.000  u_buffer.rd_word_q[127]_reg/Q -> u_config.cfg_table_data_q[14]_reg/D
    evt1           144      2.198       0.000  evt_in[42] -> evt1_data_q[42]_reg/D
    evt2           144      4.978       0.000  evt1_data_q[15]_reg/Q -> evt2_data_q[15]_reg/D
    sync             1      6.550       0.000  u_reset_sync.sync_meta_q_reg/Q -> u_reset_sync.sync_out_q_reg/D
    outputs        178      2.751       0.000  u_combiner.rs_data_q[6]_reg/Q -> res_data[6]
    gates          363      1.309       0.000  u_config.cfg_write_llr_q_reg/Q -> u_buffer.u_stage_gate.u_cell_clone3/GATE
    other            0          -           -  -

    5295 scan data and enable pins and 28 path-delay endpoints left out
    PASS: every planned stage has endpoints
