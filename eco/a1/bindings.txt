# kind        port of the change           pin of the grade
# register block
net           store_used_n[0]              u_store.store_used[0]$_DFF_P_/QN
net           store_used_n[1]              u_store.store_used[1]$_DFF_P_/QN
net           store_used_n[2]              u_store.store_used[2]$_DFF_P_/QN
net           store_used_n[3]              u_store.store_used[3]$_DFF_P_/QN
clone         store_used_n[4]              u_store.store_used[4]$_DFF_P_/D
register      peak[0]                      u_store.store_used[0]$_DFF_P_
register      peak[1]                      u_store.store_used[1]$_DFF_P_
register      peak[2]                      u_store.store_used[2]$_DFF_P_
register      peak[3]                      u_store.store_used[3]$_DFF_P_
register      peak[4]                      u_store.store_used[4]$_DFF_P_
register_d    peak_d_n[0]                  peak[0]
register_d    peak_d_n[1]                  peak[1]
register_d    peak_d_n[2]                  peak[2]
register_d    peak_d_n[3]                  peak[3]
register_d    peak_d_n[4]                  peak[4]
tree          rst_n                        u_reset_sync.u_sync.stage2$_DFF_P_/QN   inverted
net           access_n                     u_control.u_csr.access$_SDFF_PP0_/QN
net           write_n                      u_control.u_csr.write$_DFFE_PP_/QN
net           address_n[0]                 u_control.u_csr.address[0]$_DFFE_PP_/QN
net           address_n[1]                 u_control.u_csr.address[1]$_DFFE_PP_/QN
net           address_n[2]                 u_control.u_csr.address[2]$_DFFE_PP_/QN
net           address_n[3]                 u_control.u_csr.address[3]$_DFFE_PP_/QN
net           address_n[4]                 u_control.u_csr.address[4]$_DFFE_PP_/QN
net           wdata1_n                     u_control.u_csr.wdata[1]$_DFFE_PP_/QN


# inputs of the term off the critical path of the gate that drives each snapshot bit
base_d        term0_base[0]                  u_control.u_csr.read_snapshot[0]$_DFFE_PP_/D<A1
drive         term0[0]                       u_control.u_csr.read_snapshot[0]$_DFFE_PP_/D<A1
base_d        term0_base[1]                  u_control.u_csr.read_snapshot[0]$_DFFE_PP_/D<A2
drive         term0[1]                       u_control.u_csr.read_snapshot[0]$_DFFE_PP_/D<A2
drive         term0[1]                       u_control.u_csr.read_snapshot[0]$_DFFE_PP_/D<A3
base_d        term1_base[0]                  u_control.u_csr.read_snapshot[1]$_DFFE_PP_/D<B1
drive         term1[0]                       u_control.u_csr.read_snapshot[1]$_DFFE_PP_/D<B1
base_d        term1_base[1]                  u_control.u_csr.read_snapshot[1]$_DFFE_PP_/D<B2
drive         term1[1]                       u_control.u_csr.read_snapshot[1]$_DFFE_PP_/D<B2
base_d        term2_base[0]                  u_control.u_csr.read_snapshot[2]$_DFFE_PP_/D<B1
drive         term2[0]                       u_control.u_csr.read_snapshot[2]$_DFFE_PP_/D<B1
base_d        term2_base[1]                  u_control.u_csr.read_snapshot[2]$_DFFE_PP_/D<B2
drive         term2[1]                       u_control.u_csr.read_snapshot[2]$_DFFE_PP_/D<B2
base_d        term3_base[0]                  u_control.u_csr.read_snapshot[3]$_DFFE_PP_/D<B1
drive         term3[0]                       u_control.u_csr.read_snapshot[3]$_DFFE_PP_/D<B1
base_d        term3_base[1]                  u_control.u_csr.read_snapshot[3]$_DFFE_PP_/D<B2
drive         term3[1]                       u_control.u_csr.read_snapshot[3]$_DFFE_PP_/D<B2
base_d        term4_base[0]                  u_control.u_csr.read_snapshot[4]$_DFFE_PP_/D<A1
drive         term4[0]                       u_control.u_csr.read_snapshot[4]$_DFFE_PP_/D<A1
base_d        term4_base[1]                  u_control.u_csr.read_snapshot[4]$_DFFE_PP_/D<A2
drive         term4[1]                       u_control.u_csr.read_snapshot[4]$_DFFE_PP_/D<A2
base_d        term4_base[2]                  u_control.u_csr.read_snapshot[4]$_DFFE_PP_/D<A3
drive         term4[2]                       u_control.u_csr.read_snapshot[4]$_DFFE_PP_/D<A3

# AHB slave
# the base's own decode of the AHB inputs beside the port buffers
net           sel_ready                    _063647_/Y
net           upper_set                    _063636_/Y
net           size_bad                     _063644_/Y
port          haddr_word[0]                ahb_haddr[2]   fabric
port          haddr_word[1]                ahb_haddr[3]   fabric
port          haddr_word[2]                ahb_haddr[4]   fabric
port          haddr_word[3]                ahb_haddr[5]   fabric
port          haddr_word[4]                ahb_haddr[6]   fabric
port          htrans1                      ahb_htrans[1]   fabric
port          hwrite                       ahb_hwrite   fabric
port          hresetn                      hresetn   fabric
net           state_n[0]                   u_control.u_ahb.state[0]$_SDFFE_PP0P_/QN
net           state_n[1]                   u_control.u_ahb.state[1]$_SDFFE_PP0P_/QN
net           core_down_seen_n             u_control.u_ahb.u_core_down_sync.stage2$_DFF_P_/QN
base_d        state1_d_base                u_control.u_ahb.state[1]$_SDFFE_PP0P_/D
drive         state1_d                     u_control.u_ahb.state[1]$_SDFFE_PP0P_/D
base_d        hresp_d_base                 u_control.u_ahb.ahb_hresp$_SDFFE_PP0P_/D
drive         hresp_d                      u_control.u_ahb.ahb_hresp$_SDFFE_PP0P_/D
base_d        request_address_d_base[0]    u_control.u_ahb.request_address[0]$_DFFE_PP_/D
base_d        request_address_d_base[1]    u_control.u_ahb.request_address[1]$_DFFE_PP_/D
base_d        request_address_d_base[2]    u_control.u_ahb.request_address[2]$_DFFE_PP_/D
base_d        request_address_d_base[3]    u_control.u_ahb.request_address[3]$_DFFE_PP_/D
base_d        request_address_d_base[4]    u_control.u_ahb.request_address[4]$_DFFE_PP_/D
drive         request_address_d[0]         u_control.u_ahb.request_address[0]$_DFFE_PP_/D
drive         request_address_d[1]         u_control.u_ahb.request_address[1]$_DFFE_PP_/D
drive         request_address_d[2]         u_control.u_ahb.request_address[2]$_DFFE_PP_/D
drive         request_address_d[3]         u_control.u_ahb.request_address[3]$_DFFE_PP_/D
drive         request_address_d[4]         u_control.u_ahb.request_address[4]$_DFFE_PP_/D
base_d        request_write_d_base         u_control.u_ahb.request_write$_DFFE_PP_/D
drive         request_write_d              u_control.u_ahb.request_write$_DFFE_PP_/D
base_d        hrdata_d_base[0]             u_control.u_ahb.ahb_hrdata[0]$_SDFFE_PP0P_/D
base_d        hrdata_d_base[1]             u_control.u_ahb.ahb_hrdata[1]$_SDFFE_PP0P_/D
drive         hrdata_d[0]                  u_control.u_ahb.ahb_hrdata[0]$_SDFFE_PP0P_/D
drive         hrdata_d[1]                  u_control.u_ahb.ahb_hrdata[1]$_SDFFE_PP0P_/D

# places of the parts, and the net between two of them
site          peak                         u_store.store_used[2]$_DFF_P_
site          read                         u_control.u_csr.read_snapshot[2]$_DFFE_PP_
site          fabric                       u_control.u_ahb.state[1]$_SDFFE_PP0P_
link          count_clear                  -
