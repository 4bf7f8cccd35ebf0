# the functional constraints plus a delay on a port the partition lacks,
# which the CI checks must refuse
source constraints/checker_partition_func.sdc
set_input_delay -clock clk -max 530 [get_ports core_store_valdi]
