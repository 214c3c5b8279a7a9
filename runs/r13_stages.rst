Stage report of run r13
=======================

``scripts/stage_report.tcl`` on run r13's final database, run by
``make signoff`` from run r13's checkout (a clean clone of commit 17e2266,
the release commit). The routed wires are extracted as sign-off extracts
them, with the capacitance scaled by 1.12 for the slow corner, and the
func constraints are read with the clock tree built. Its worst stage,
``rd`` at +0.105 ns, agrees with the sign-off command's setup figure for
the same database (+0.105006 ns). The report as written, with the database
path shortened::

    Chebba-PID stage report, slow corner, parasitics extracted from the routed wires, capacitance x1.12
    database build/flow/6_final.odb

    stage    endpoints   wns (ns)    tns (ns)  worst path
    in             315      0.454       0.000  trk_in_sop -> u_ingress.in_open_tag_q[0]_reg/D
    wr            1245      0.632       0.000  u_config.cfg_write_llr_q_reg/Q -> u_buffer.wr_stage_valid_q_reg_clone6/D
    rd             531      0.105       0.000  u_buffer.u_bank0_high.u_macro/A_DOUT[60] -> u_buffer.rd_layer_q[0]_reg_clone50/D
    gs             263      1.459       0.000  u_buffer.rd_layer_q[1]_reg_clone8_clone1/Q -> u_gain_array.gs_gain_q[33]_reg/D
    m1             369      2.804       0.000  u_gain_array.gs_charge_q[87]_reg/Q -> u_gain_array.m1_sum_q[170]_reg/D
    m2             156      1.667       0.000  u_gain_array.m1_sum_q[87]_reg/Q -> u_gain_array.m2_product_q[54]_reg/D
    ac1            141      0.669       0.000  u_gain_array.m2_part_q_reg/Q -> u_accumulator.ac1_sum_q[73]_reg/D
    ac2             48      1.701       0.000  u_accumulator.ac1_part_q_reg_clone1/Q -> u_accumulator.ac2_window_q[30]_reg/D
    cl1            367      0.625       0.000  u_gain_array.m2_product_q[78]_reg/Q -> u_cluster.cl1_sum_q[115]_reg_clone1/D
    cl2             39      0.311       0.000  u_cluster.cl1_sum_q[54]_reg/Q -> u_cluster.cl2_max_q[9]_reg/D
    cl3             35      2.757       0.000  u_cluster.cl3_max_q[1]_reg/Q -> u_cluster.cl3_max_q[7]_reg/D
    th1             49      0.175       0.000  u_accumulator.ac2_window_q[34]_reg/Q -> u_cluster.th1_lcode_q[1]_reg/D
    th2             24      1.434       0.000  u_cluster.th1_sum_q[2]_reg/Q -> u_cluster.th2_address_q[1]_reg/D
    la              43      4.679       0.000  u_config.cfg_table_data_q[11]_reg/Q -> u_lookup.u_llr_table.u_macro/A_DIN[11]
    lk              35      2.093       0.000  u_lookup.u_llr_table.u_macro/A_DOUT[2] -> u_lookup.lk_ratio_q[2]_reg/D
    cb              78      1.336       0.000  u_combiner.cb_sum_q[1]_reg/Q -> u_combiner.u_prob_table.u_macro/A_ADDR[1]
    pr              34      1.154       0.000  u_combiner.u_prob_table.u_macro/A_DOUT[9] -> u_combiner.pr_probability_q[9]_reg/D
    rs              33      3.937       0.000  u_config.cfg_trigger_q[2]_reg/Q -> u_combiner.rs_data_q[6]_reg/D
    cfg           1705      1.635       0.000  u_buffer.rd_word_q[127]_reg/Q -> u_config.cfg_table_data_q[15]_reg/D
    evt1           144      2.432       0.000  evt_in[143] -> evt1_data_q[143]_reg/D
    evt2           144      4.901       0.000  evt1_data_q[81]_reg/Q -> evt2_data_q[81]_reg/D
    sync             1      6.582       0.000  u_reset_sync.sync_meta_q_reg/Q -> u_reset_sync.sync_out_q_reg/D
    outputs        178      2.781       0.000  u_combiner.rs_data_q[6]_reg/Q -> res_data[6]
    gates          341      0.880       0.000  trk_in_sop -> u_ingress.u_beat1_gate.u_cell_clone15/GATE
    other            0          -           -  -

    5438 scan data and enable pins and 18 path-delay endpoints left out
    PASS: every planned stage has endpoints

Run r14, a second clean clone of the same commit built at 7 threads, gave
``rd`` at +0.101 ns as its worst stage, against sign-off's +0.101005 ns.
Against runs r10 and r11 (28), the path-delay endpoints that the report
leaves out fell to 18: the one-period bounds on ``rst_n`` and on
the inputs without a budget now name their endpoints, without antenna
diodes.
