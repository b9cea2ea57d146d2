# the inverter lies near (67, 1) um, the net near (150, 60) um
eco_use spare_d000_inv_0 inv
eco_net eco_far
eco_connect spare_d000_inv_0 A _19569_
eco_connect spare_d000_inv_0 Y eco_far
