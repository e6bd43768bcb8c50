# What every configuration of the top shares, of either grade
# The testbench's model of the register file, which can store one write with a fault that the
# bench arms for its bank parity cases
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/voq_sram_model.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained after placement"

# Scan ports are timed at the functional clock in both modes.
[[timing.port]]
name = ["scan_en", "scan_in*"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 0.300]

# In the shift mode only the scan ports carry data. The constraints keep the functional budgets on
# the other ports, and each of them is at least the scan ports' 300 ps.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bus.ack", "u_ring_node.request_held"]
reason = "request and acknowledge of the register access handshake, each a level held until the other side has answered"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.stages"]
modes = ["func"]
reason = "ring_clk reset pin into its synchronizer, asynchronous assertion and synchronous release"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clk_reset_sync.stages"]
modes = ["func"]
reason = "clk reset pin into its synchronizer, asynchronous assertion and synchronous release"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bus.rdata", "u_reg_bus.error"]
to = ["u_ring_node.data", "u_ring_node.header"]
reason = "response held in the clk domain while the acknowledge is high; the ring node loads it only after the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.data", "u_ring_node.header"]
to = ["u_reg_bus.wdata", "u_reg_bus.address", "u_reg_bus.write"]
reason = "request held in the ring_clk domain while the request is high; the register bus loads it only after the synchronized request"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "assertion of a reset reaches the domain's synchronously reset registers through the synchronizer's asynchronous clear, and they take it at their next edge; release comes only from the synchronizer's last stage"
