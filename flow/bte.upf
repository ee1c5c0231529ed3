upf_version 3.0

# SUPPLY PORTS AND NETS
create_supply_port VDD
create_supply_port VDD_SW
create_supply_port VSS
create_supply_net VDD
create_supply_net VDD_SW
create_supply_net VSS
connect_supply_net VDD -ports VDD
connect_supply_net VDD_SW -ports VDD_SW
connect_supply_net VSS -ports VSS

# SUPPLY SETS
create_supply_set SS_AON -function {power VDD} -function {ground VSS}
create_supply_set SS_SW -function {power VDD_SW} -function {ground VSS}

# POWER DOMAINS
# The netlist is flat, so the hand-off adds the switched domain's instances to PD_SW by name, as the layout
# powers them from VDD_SW (flow/handoff_upf.py). Everything else stays in PD_AON.
create_power_domain PD_AON -include_scope -supply {primary SS_AON}
create_power_domain PD_SW -supply {primary SS_SW}

# POWER STATES
add_power_state SS_AON -state ON {-supply_expr {power == `{FULL_ON, 1.2} && ground == `{FULL_ON, 0.0}}}
add_power_state SS_SW -state ON {-supply_expr {power == `{FULL_ON, 1.2} && ground == `{FULL_ON, 0.0}}} \
  -state OFF {-supply_expr {power == `{OFF} && ground == `{FULL_ON, 0.0}}}
add_power_state PD_SW -state RUN {-logic_expr {SS_SW == ON}} -state SLEEP {-logic_expr {SS_SW == OFF}}

# ISOLATION
# Every net that leaves the switched domain passes an AND clamp that the RTL instantiates in u_aon, enabled by
# u_aon.clamp_enable (the sequencer's isolate register, opened by test_mode). The hand-off maps the strategy to
# those clamp instances, so no tool adds cells of its own.
set_isolation iso_sw_outputs -domain PD_SW -applies_to outputs -clamp_value 0 \
  -isolation_supply SS_AON -isolation_signal u_aon.clamp_enable -isolation_sense high -location parent
