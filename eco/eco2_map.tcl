# Release 2.1 on the spare cells of release 2.0: every pin that changes, as
# {instance pin net}. A net named eco2_* is new; any other net is one of
# release 2.0 that the pin joins. Flop names carry their register suffix.

set eco_cells {
  spare_c5_sdfh_0 spare_c5_sdfh_1 spare_c5_sdfh_2
  spare_c5_nand2_0 spare_c5_or2_0 spare_c5_aoi21_0
  spare_c5_xnor2_0 spare_c5_xor2_0 spare_c5_or2_1 spare_c5_oai21_0
  spare_c5_inv1_0 spare_c5_ao21_0 spare_c5_aoi21_1 spare_c5_oai21_1
}

set eco_pins {
  {spare_c5_nand2_0 A _05236_}
  {spare_c5_nand2_0 B _05241_}
  {spare_c5_nand2_0 Y eco2_step_pending_n}
  {spare_c5_or2_0 A _03357_}
  {spare_c5_or2_0 B eco2_step_pending_n}
  {spare_c5_or2_0 Y eco2_cancel_n}
  {spare_c5_aoi21_0 A1 eco2_cancelled_n}
  {spare_c5_aoi21_0 A2 eco2_cancel_n}
  {spare_c5_aoi21_0 B net1149}
  {spare_c5_aoi21_0 Y eco2_cancelled_next}
  {spare_c5_sdfh_0 CLK clknet_leaf_43_core_clk}
  {spare_c5_sdfh_0 D eco2_cancelled_next}
  {spare_c5_sdfh_0 SE scan_en_leaf_85_out}
  {spare_c5_sdfh_0 SI _03087_}
  {spare_c5_sdfh_0 QN eco2_cancelled_n}

  {spare_c5_xnor2_0 A _03354_}
  {spare_c5_xnor2_0 B _03353_}
  {spare_c5_xnor2_0 Y eco2_snapshot_hold}
  {spare_c5_xor2_0 A _03354_}
  {spare_c5_xor2_0 B _03353_}
  {spare_c5_xor2_0 Y eco2_snapshot_take}
  {spare_c5_or2_1 A eco2_snapshot_take}
  {spare_c5_or2_1 B eco2_snapshot_n}
  {spare_c5_or2_1 Y eco2_snapshot_keep}
  {spare_c5_oai21_0 A1 eco2_snapshot_hold}
  {spare_c5_oai21_0 A2 eco2_cancelled_n}
  {spare_c5_oai21_0 B eco2_snapshot_keep}
  {spare_c5_oai21_0 Y eco2_snapshot_next}
  {spare_c5_sdfh_1 CLK clknet_leaf_43_core_clk}
  {spare_c5_sdfh_1 D eco2_snapshot_next}
  {spare_c5_sdfh_1 SE scan_en_leaf_85_out}
  {spare_c5_sdfh_1 SI eco2_cancelled_n}
  {spare_c5_sdfh_1 QN eco2_snapshot_n}
  {u_coef.load_step\[3\]$_SDFF_PP0_ SI eco2_snapshot_n}

  {spare_c5_inv1_0 A _05653_}
  {spare_c5_inv1_0 Y eco2_status_take}
  {spare_c5_ao21_0 A1 eco2_status_take}
  {spare_c5_ao21_0 A2 eco2_snapshot_n}
  {spare_c5_ao21_0 B _05383_}
  {spare_c5_ao21_0 Y eco2_status_load_n}
  {spare_c5_aoi21_1 A1 _05653_}
  {spare_c5_aoi21_1 A2 eco2_status_n}
  {spare_c5_aoi21_1 B eco2_status_load_n}
  {spare_c5_aoi21_1 Y eco2_status_next}
  {spare_c5_sdfh_2 CLK clknet_leaf_3_apb_clk}
  {spare_c5_sdfh_2 D eco2_status_next}
  {spare_c5_sdfh_2 SE scan_en_leaf_85_out}
  {spare_c5_sdfh_2 SI net1609}
  {spare_c5_sdfh_2 QN eco2_status_n}
  {u_coef.apb_state\[0\]$_SDFFE_PP0P_ SI eco2_status_n}

  {spare_c5_oai21_1 A1 _05362_}
  {spare_c5_oai21_1 A2 eco2_status_n}
  {spare_c5_oai21_1 B _05442_}
  {spare_c5_oai21_1 Y eco2_prdata_16_next}
  {u_coef.apb_prdata\[16\]$_SDFF_PP0_ D eco2_prdata_16_next}
}
