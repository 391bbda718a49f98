# top_crossings: clock-domain crossings of the top, both revisions
# Clock-domain crossings between clk and pclk, and the reset inputs
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clk_reset_sync.sync_first_n"]
reason = "asserted asynchronously, released through the two-stage reset synchronizer of the clk domain"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_pclk_reset_sync.sync_first_n"]
reason = "asserted asynchronously, released through the two-stage reset synchronizer of the pclk domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_regs.acknowledge", "u_regs.refused", "regs_reset_n"]
reason = "request, acknowledge and refusal levels of the four-phase handshake, and the clk domain's reset state read by the APB file"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_index", "u_apb.request_write", "u_apb.request_wdata", "u_apb.request_rb", "u_apb.request_store"]
reason = "held while request is high and taken in clk only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_data"]
reason = "held while acknowledge is high and taken in pclk only after the synchronized acknowledge"
