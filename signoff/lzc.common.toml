# Sign-off settings of every build of lzc

# Power and drop at the slow corner, where the specification's targets hold
[power]
corner = "SS"

[[mode]]
name = "func"
sdc = ["$func_sdc"]

[[mode]]
name = "shift"
sdc = ["$shift_sdc"]

# The flow writes a copy of the kit's abstract with the M4 supply stripes moved off the pins,
# and copies of the timing views without their placeholder power, so that each macro draws the
# power that [power] macro_mw states.
[[macro]]
name = "fakeregfile_128x64"
lef = "build/lzc/lef/fakeregfile_128x64.lef"
lib = "build/lzc/lib/fakeregfile_128x64.lib"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
lib = "build/lzc/lib/fakeregfile_64x64.lib"
model = ["models/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

# Each reset pin is synchronized in assertion and release; test mode selects the raw pin.
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx0_rst_n", "rx1_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into a two-stage reset synchronizer of its own clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_fifo0.overflow_toggle", "u_rx_fifo1.overflow_toggle"]
reason = "overflow event carried to core_clk as a level toggle"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_regs.control_ack", "u_core_regs.status_req", "u_ring_node.control_req", "u_ring_node.status_ack"]
reason = "four-phase request and acknowledge between ring_clk and core_clk"

[[crossing]]
scheme = "qualified"
from = ["u_rx_fifo0.g_entry[*].stored", "u_rx_fifo1.g_entry[*].stored"]
reason = "FIFO words, read only once the synchronized write pointer has passed them"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.control_value", "u_ring_node.error_clear", "u_core_regs.status_error", "u_core_regs.status_counters"]
reason = "held by the four-phase handshake and taken only after the synchronized request"
