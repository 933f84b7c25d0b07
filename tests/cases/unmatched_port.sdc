# Functional constraints plus a budget on a port that does not exist.
# The flow must stop when it reads them.
source flow/constraints/tpe_func.sdc
set_input_delay -clock core_clk -max 450 [get_ports db_request]
