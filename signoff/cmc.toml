include = "signoff/cmc.limits.toml"
design = "design.json"
patience = 3

# Another build is judged with -D build=FOLDER.
[vars]
build = "build/cmc"

[files]
synth = "$build/synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The kit's SRAM Liberty gives A_DOUT a capacitance limit of 6.4e-14 in a library counted in pF, which no
# cell meets. The SDC sets the intended 64 fF on these pins.
[[timing.macro_pin]]
name = "u_classmap.gen_sram*.u_sram.u_macro/A_DOUT*"
reason = "Liberty capacitance limit in the wrong unit; held to the SDC's 64 fF"

# At this die size the kit's extra rules take hours, and a release leaves them out too. They run in
# signoff/cmc_extra.toml.
[decks]
extra_rules = false
density = true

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

# APB BITS WITHOUT A REGISTER
[[allow]]
what = "constant_output"
names = ["apb_prdata[16]", "apb_prdata[17]", "apb_prdata[18]", "apb_prdata[19]", "apb_prdata[20]", "apb_prdata[21]", "apb_prdata[22]", "apb_prdata[23]", "apb_prdata[24]", "apb_prdata[25]", "apb_prdata[26]", "apb_prdata[27]", "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[30]", "apb_prdata[31]"]
reason = "no register has read bits above 15, so these read 0"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "word addresses ignore bits 1:0, and no register field is written above bit 4"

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
from = ["u_clk_reset_sync.stage_second"]
modes = ["func"]
reason = "the clk side's reset status enters pclk as the asynchronous reset of u_apb.u_clk_up_sync, released in step with pclk"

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
