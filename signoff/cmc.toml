include = "signoff/cmc.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/cmc/synth.v"
odb = "build/cmc/final.odb"
gds = "build/cmc/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The kit's SRAM Liberty gives A_DOUT a capacitance limit of 6.4e-14 in a library counted in pF, which no
# cell meets. The SDC sets the intended 64 fF on these pins.
[[timing.macro_pin]]
name = "u_classmap.gen_sram*.u_sram.u_macro/A_DOUT*"
reason = "Liberty capacitance limit in the wrong unit; held to the SDC's 64 fF"

# At this die size the kit's extra rules take over an hour, and a release leaves them out too.
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["flow/cmc.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/cmc.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by placement after global placement; the RTL ties scan_out low"

# CROSSINGS BETWEEN CLK AND PCLK
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request"]
reason = "four-phase request into the clk domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.acknowledge"]
reason = "four-phase acknowledge back into the pclk domain"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_address", "u_apb.request_write", "u_apb.request_wdata"]
reason = "held stable from before the request rises until the acknowledge has been seen"

[[crossing]]
scheme = "qualified"
from = ["u_csr.response_rdata", "u_csr.response_error"]
reason = "held stable while the acknowledge is high"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous assertion, release through cmc_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers so that the scan flops stay controllable"
