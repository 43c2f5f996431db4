upf_version 2.1
set_design_top ppb_top

create_power_domain PD_AON -include_scope
create_power_domain PD_SW -elements {u_slice2 u_slice3}

create_supply_port VDD
create_supply_port VDD_SW
create_supply_port VSS
create_supply_net VDD -domain PD_AON
create_supply_net VSS -domain PD_AON
create_supply_net VDD_SW -domain PD_SW
create_supply_net VSS -domain PD_SW -reuse
set_domain_supply_net PD_AON -primary_power_net VDD -primary_ground_net VSS
set_domain_supply_net PD_SW -primary_power_net VDD_SW -primary_ground_net VSS

set_isolation iso_slice2_group0 -domain PD_SW -applies_to outputs \
    -elements {u_slice2/scan_out[0] u_slice2/out_port[0] u_slice2/out_port[1]} \
    -clamp_value 0 -isolation_power_net VDD -isolation_ground_net VSS \
    -isolation_signal {u_clamp2.pass[0]} -isolation_sense low -location parent
set_isolation iso_slice3_group0 -domain PD_SW -applies_to outputs \
    -elements {u_slice3/scan_out[0] u_slice3/out_port[0] u_slice3/out_port[1]} \
    -clamp_value 0 -isolation_power_net VDD -isolation_ground_net VSS \
    -isolation_signal {u_clamp3.pass[0]} -isolation_sense low -location parent
use_interface_cell clamp_slice2_group0 -strategy iso_slice2_group0 -domain PD_SW -lib_cells {AND2x2_ASAP7_75t_R}
use_interface_cell clamp_slice3_group0 -strategy iso_slice3_group0 -domain PD_SW -lib_cells {AND2x2_ASAP7_75t_R}
