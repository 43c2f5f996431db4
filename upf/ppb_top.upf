upf_version 2.1
set_design_top ppb_top

# domains
create_power_domain PD_AON -include_scope
create_power_domain PD_SW -elements {u_slice2 u_slice3}

# supplies
# VDD_SW is switched on the board, so the block holds no power switch.
create_supply_port VDD
create_supply_port VDD_SW
create_supply_port VSS
create_supply_net VDD -domain PD_AON
create_supply_net VSS -domain PD_AON
create_supply_net VDD_SW -domain PD_SW
create_supply_net VSS -domain PD_SW -reuse
connect_supply_net VDD -ports VDD
connect_supply_net VDD_SW -ports VDD_SW
connect_supply_net VSS -ports VSS
set_domain_supply_net PD_AON -primary_power_net VDD -primary_ground_net VSS
set_domain_supply_net PD_SW -primary_power_net VDD_SW -primary_ground_net VSS

# power states
add_port_state VDD -state {ON 0.7}
add_port_state VDD_SW -state {ON 0.7} -state {OFF off}
add_port_state VSS -state {GND 0.0}
create_pst ppb_pst -supplies {VDD VDD_SW VSS}
add_pst_state full -pst ppb_pst -state {ON ON GND}
add_pst_state half -pst ppb_pst -state {ON OFF GND}

# isolation
# The clamps are AND gates in the always-on top, already in the RTL (ppb_clamp), so no cell is inserted.
# Each is enabled by the clk-side copy of its slice's isolation bit and passes while scan_en is 1.
set_isolation iso_slice2 -domain PD_SW -elements {u_slice2} -applies_to outputs \
    -clamp_value 0 -isolation_power_net VDD -isolation_ground_net VSS \
    -isolation_signal u_clamp2/isolate -isolation_sense high -location parent
set_isolation iso_slice3 -domain PD_SW -elements {u_slice3} -applies_to outputs \
    -clamp_value 0 -isolation_power_net VDD -isolation_ground_net VSS \
    -isolation_signal u_clamp3/isolate -isolation_sense high -location parent
use_interface_cell clamp_slice2 -strategy iso_slice2 -domain PD_SW -lib_cells {AND2x2_ASAP7_75t_R}
use_interface_cell clamp_slice3 -strategy iso_slice3 -domain PD_SW -lib_cells {AND2x2_ASAP7_75t_R}
