# ==============================================================================
# vsu.timing.toml: top crossings, port budgets and memory pins
# ==============================================================================

# The modes read the core period from the layout variant, so each variant
# gives them (variants/NAME/vsu.signoff.toml).

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["rst_n"]
modes  = ["func"]
reason = "the core reset pin is asynchronous and enters the two-stage synchronizer of the core reset"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "in test mode the core reset pin bypasses its synchronizer and reaches the clear pins directly, and the tester holds it inactive while the chains shift"

[[crossing]]
scheme = "synchroniser"
from   = ["hresetn"]
reason = "the fabric reset, released on hclk, is seen by the core through its own two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reset_sync.stage2*"]
reason = "the synchronized core reset is seen by the fabric side through its own two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_slave.request_q*"]
reason = "request level of the four-phase handshake, into the core's two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_core.ack_q*"]
reason = "acknowledge level of the four-phase handshake, into the fabric's two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_slave.payload_*"]
reason = "address, direction and write data are held from the request until the acknowledge falls, and the core copies them only once its synchronizer has seen the request"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_core.rdata_q*"]
reason = "read data is held while the acknowledge is high, and the fabric copies it only once its synchronizer has seen the acknowledge"

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

# Handshake returns
[[timing.port]]
name      = ["in_ready"]
modes     = ["func"]
output_ns = [0.0, 6.0]

[[timing.port]]
name     = ["out_ready"]
modes    = ["func"]
input_ns = [0.0, 4.8]

# Fabric reset, released on hclk as the AHB inputs are
[[timing.port]]
name     = ["hresetn"]
modes    = ["func"]
input_ns = [0.0, 11.0]

# Scan ports take a fifth of their clock's period in both modes
[[timing.port]]
name      = ["scan_in*"]
input_pct = [0, 20]

[[timing.port]]
name       = ["scan_out*"]
output_pct = [0, 20]

# Every data port in shift is the tester's
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

# ------------------------------------------------------------------------------
# Memory pins
# ------------------------------------------------------------------------------

[[timing.macro_pin]]
name   = ["u_rf*/addr0*", "u_rf*/addr1*", "u_rf*/wmask0*", "u_imem_*/addr0*", "u_imem_*/addr1*", "u_imem_*/wmask0*"]
reason = "the memory view limits address and mask slew to 0.04 ns, the edge of its own tables, which no cell meets at the slow corner, so each pin has its own driver beside it and is held to the design's limit"
