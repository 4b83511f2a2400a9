# Receive FIFO pointers of releases 1.0 to 1.9, whose write side reads the core's read
# pointer itself. Release 1.10 names its own.
[[crossing]]
scheme = "synchroniser"
from = ["u_rx_fifo0.write_gray", "u_rx_fifo0.read_gray", "u_rx_fifo1.write_gray", "u_rx_fifo1.read_gray"]
reason = "Gray-coded FIFO pointers between a receive clock and core_clk"
