# Ports of the cut-point logic and what they bind to in the start design:
# d_net, the net on a register's D pin; d_pin, that pin itself; port, an
# input port (after its port buffer); reg_out, a register's QN; new_out, the
# QN of a register that the ECO adds.
rdata_next          d_net    u_axil.rdata_q
rresp_next          d_net    u_axil.rresp_q[1]
bresp_next          d_net    u_axil.bresp_q[1]
cycles_next         d_net    u_axil.cycles_q
axil_aresetn        port     axil_aresetn
axil_arvalid        port     axil_arvalid
axil_araddr         port     axil_araddr
axil_awvalid        port     axil_awvalid
axil_awaddr         port     axil_awaddr
axil_wvalid         port     axil_wvalid
rst_qn              reg_out  rst_q
aresetn_qn          reg_out  u_axil.aresetn_q
rvalid_qn           reg_out  u_axil.rvalid_q
aw_held_qn          reg_out  u_axil.aw_held_q
w_held_qn           reg_out  u_axil.w_held_q
bvalid_qn           reg_out  u_axil.bvalid_q
aw_addr_qn          reg_out  u_axil.aw_addr_q
clear_toggle_qn     reg_out  u_axil.clear_toggle_q
clear_seen_qn       reg_out  u_axil.clear_seen_q
cycles_qn           reg_out  u_axil.cycles_q
snapshot_qn         new_out  u_axil.cycles_snapshot_q
load_low_toggle_qn  new_out  u_axil.load_low_toggle_q
load_low_seen_qn    new_out  u_axil.load_low_seen_q
w_data_qn           reg_out  u_axil.w_data_q
w_strb_qn           reg_out  u_axil.w_strb_q
rdata_d             d_pin    u_axil.rdata_q
rresp_d             d_pin    u_axil.rresp_q[1]
bresp_d             d_pin    u_axil.bresp_q[1]
cycles_d            d_pin    u_axil.cycles_q
