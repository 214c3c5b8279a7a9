Stage report of run r08
=======================

``scripts/stage_report.tcl`` on run r08's final database, run by
``make signoff`` from run r08's checkout (commit b1b7f41). The routed
wires are extracted as sign-off extracts them, with the capacitance scaled
by 1.12 for the slow corner, and the func constraints are read with the
clock tree built. Its worst stage, ``rd`` at +0.112 ns, agrees with the
sign-off command's setup figure for the same run (+0.1119 ns). The report
as written, with the database path shortened::

    Chebba-PID stage report, slow corner, parasitics extracted from the routed wires, capacitance x1.12
    database build/flow/6_final.odb

    stage    endpoints   wns (ns)    tns (ns)  worst path
    in             315      0.354       0.000  trk_in_sop -> u_ingress.in_open_tag_q[8]_reg/D
    wr            1245      0.722       0.000  u_config.cfg_write_llr_q_reg/Q -> u_buffer.wr_stage_valid_q_reg_clone6/D
    rd             522      0.112       0.000  u_buffer.u_bank0_high.u_macro/A_DOUT[60] -> u_buffer.rd_layer_q[0]_reg_clone10/D
    gs             262      1.359       0.000  u_buffer.rd_layer_q[1]_reg_clone8_clone1/Q -> u_gain_array.gs_gain_q[111]_reg/D
    m1             369      2.716       0.000  u_gain_array.gs_charge_q[106]_reg/Q -> u_gain_array.m1_sum_q[210]_reg/D
    m2             156      1.544       0.000  u_gain_array.m1_sum_q[87]_reg/Q -> u_gain_array.m2_product_q[54]_reg/D
    ac1            141      0.707       0.000  u_gain_array.m2_part_q_reg/Q -> u_accumulator.ac1_sum_q[71]_reg/D
    ac2             48      1.630       0.000  u_accumulator.ac1_part_q_reg_clone1/Q -> u_accumulator.ac2_window_q[30]_reg/D
    cl1            255      0.754       0.000  u_gain_array.m2_product_q[78]_reg/Q -> u_cluster.cl1_sum_q[115]_reg_clone1/D
    cl2             39      0.442       0.000  u_cluster.cl1_sum_q[67]_reg/Q -> u_cluster.cl2_max_q[12]_reg/D
    cl3             35      2.700       0.000  u_cluster.cl3_max_q[1]_reg/Q -> u_cluster.cl3_max_q[5]_reg/D
    th1             49      0.340       0.000  u_accumulator.ac2_window_q[34]_reg/Q -> u_cluster.th1_lcode_q[1]_reg/D
    th2             24      1.205       0.000  u_cluster.th1_sum_q[2]_reg/Q -> u_cluster.th2_address_q[1]_reg/D
    la              43      4.965       0.000  u_config.cfg_table_data_q[7]_reg/Q -> u_lookup.u_llr_table.u_macro/A_DIN[7]
    lk              35      2.215       0.000  u_lookup.u_llr_table.u_macro/A_DOUT[5] -> u_lookup.lk_ratio_q[5]_reg/D
    cb              78      1.513       0.000  u_lookup.lk_first_q_reg_clone2/Q -> u_combiner.u_prob_table.u_macro/A_ADDR[4]
    pr              34      1.401       0.000  u_combiner.u_prob_table.u_macro/A_DOUT[14] -> u_combiner.pr_probability_q[14]_reg/D
    rs              33      3.538       0.000  u_config.cfg_trigger_q[1]_reg/Q -> u_combiner.rs_data_q[6]_reg/D
    cfg           1698      1.688       0.000  u_buffer.rd_word_q[127]_reg/Q -> u_config.cfg_table_data_q[15]_reg/D
    evt1           144      2.267       0.000  evt_in[6] -> evt1_data_q[6]_reg/D
    evt2           144      5.215       0.000  evt1_data_q[30]_reg/Q -> evt2_data_q[30]_reg/D
    sync             1      6.552       0.000  u_reset_sync.sync_meta_q_reg/Q -> u_reset_sync.sync_out_q_reg/D
    outputs        178      2.747       0.000  u_combiner.rs_data_q[23]_reg/Q -> res_data[23]
    gates          341      0.772       0.000  u_config.cfg_write_llr_q_reg/Q -> u_buffer.u_stage_gate.u_cell_clone8/GATE
    other            0          -           -  -

    5309 scan data and enable pins and 27 path-delay endpoints left out
    PASS: every planned stage has endpoints
