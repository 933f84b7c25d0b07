# Functional constraints without the completion outputs' budget, which leaves
# those ports unconstrained. The flow must stop at its first check_setup.
source flow/constraints/tpe_func.sdc
unset_output_delay -clock core_clk [get_ports {cq_valid cq_data[*]}]
