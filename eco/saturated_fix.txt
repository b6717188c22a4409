# ==============================================================================
# saturated_fix.txt    metal ECO of release 1.3: STATUS bit SATURATED
# ==============================================================================
#
# Operations on release 1.2's final database, applied in order by
# eco/metal_edit.tcl. "disconnect" names the net that the pin must be on;
# "connect" names the net that it joins, created if the database lacks it.
#
# operation   instance                               pin   net

# Flop: spare_24_sdfh_0 holds SATURATED, clocked by an ungated leaf
disconnect    spare_24_sdfh_0                        CLK   spare_24_low
disconnect    spare_24_sdfh_0                        SE    spare_24_low
disconnect    spare_24_sdfh_0                        SI    spare_24_low
disconnect    spare_24_sdfh_0                        D     spare_24_low
connect       spare_24_sdfh_0                        CLK   clknet_leaf_0_clk
connect       spare_24_sdfh_0                        SE    scan_en_tree_0_237_net
connect       spare_24_sdfh_0                        D     saturated_next
connect       spare_24_sdfh_0                        QN    saturated_n

# Scan: the flop goes between release_all and release_waiting
disconnect    u_ring.release_waiting$_SDFFE_PP0P_    SI    _00052_
connect       spare_24_sdfh_0                        SI    _00052_
connect       u_ring.release_waiting$_SDFFE_PP0P_    SI    saturated_n

# Next state: clear_n & (saturated | descriptor[29])
disconnect    spare_24_inv_0                         A     spare_24_low
connect       spare_24_inv_0                         A     _23927_
connect       spare_24_inv_0                         Y     counter_clear
disconnect    spare_24_aoi21_0                       A1    spare_24_high
disconnect    spare_24_aoi21_0                       A2    spare_24_high
disconnect    spare_24_aoi21_0                       B     spare_24_high
connect       spare_24_aoi21_0                       A1    saturated_n
connect       spare_24_aoi21_0                       A2    _00082_
connect       spare_24_aoi21_0                       B     counter_clear
connect       spare_24_aoi21_0                       Y     saturated_next

# Read: bit 9 of the read value gains STATUS & SATURATED
disconnect    spare_24_inv_1                         A     spare_24_low
connect       spare_24_inv_1                         A     _23494_
connect       spare_24_inv_1                         Y     read_value9_n
disconnect    spare_24_oai21_0                       A1    spare_24_low
disconnect    spare_24_oai21_0                       A2    spare_24_low
disconnect    spare_24_oai21_0                       B     spare_24_low
connect       spare_24_oai21_0                       A1    eco_net_23582
connect       spare_24_oai21_0                       A2    saturated_n
connect       spare_24_oai21_0                       B     read_value9_n
connect       spare_24_oai21_0                       Y     read_value9
disconnect    eco_44653                              B1    _23494_
connect       eco_44653                              B1    read_value9
