# ============================================================================
# weisshorn_rns.common.toml  sign-off entries common to both speed grades
# ============================================================================

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The kit ships a model that ORs writes for the data bank and none for the
# constant bank, so both use the project's behavioural models.
[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# ----------------------------------------------------------------------------
# Scan, added after synthesis
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after the floorplan and stitched after global placement"

# ----------------------------------------------------------------------------
# Test-mode clocks
# ----------------------------------------------------------------------------
# Capture and scan_enable pulse both clocks from the tester's one waveform, as
# shift does.
[[timing.clock]]
name           = "*"
modes          = ["capture", "scan_enable"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.028]

# ----------------------------------------------------------------------------
# Ports outside the specification's stream and register budgets
# ----------------------------------------------------------------------------

# Test modes: every port at the tester's 10 ns, with 40% of the period outside
[[timing.port]]
name      = "load_*"
modes     = ["shift", "capture", "scan_enable"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4

[[timing.port]]
name      = "result_*"
modes     = ["shift", "capture", "scan_enable"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4

[[timing.port]]
name      = "s_axil_*"
modes     = ["shift", "capture", "scan_enable"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 8

[[timing.port]]
name      = "scan_*"
modes     = ["shift", "capture", "scan_enable"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 8

[[timing.port]]
name      = "rst_*"
modes     = ["shift", "capture", "scan_enable"]
input_ns  = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_L"

# Clocks, resets and the test pin: drivers only
[[timing.port]]
name   = "clk_*"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name   = "rst_*"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name   = "test_mode"
driver = "BUFx4_ASAP7_75t_L"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_7"]
reason = "lockup latch where scan chain 7 passes from the fabric clock to the core clock"

[[allow]]
what   = "constant_output"
names  = ["result_data[28]", "result_data[29]", "result_data[30]", "result_data[31]", "result_data[60]", "result_data[61]", "result_data[62]", "result_data[63]", "result_data[92]", "result_data[93]", "result_data[94]", "result_data[95]", "result_data[124]", "result_data[125]", "result_data[126]", "result_data[127]", "result_data[156]", "result_data[157]", "result_data[158]", "result_data[159]", "result_data[188]", "result_data[189]", "result_data[190]", "result_data[191]", "result_data[192]", "result_data[193]", "result_data[194]", "result_data[195]", "result_data[196]", "result_data[197]", "result_data[198]", "result_data[199]", "result_data[200]", "result_data[201]", "result_data[202]", "result_data[203]", "result_data[204]", "result_data[205]", "result_data[206]", "result_data[207]", "result_data[208]", "result_data[209]", "result_data[210]", "result_data[211]", "result_data[212]", "result_data[213]", "result_data[214]", "result_data[215]", "result_data[216]", "result_data[217]", "result_data[218]", "result_data[219]", "result_data[220]", "result_data[221]", "result_data[222]", "result_data[223]", "result_data[224]", "result_data[225]", "result_data[226]", "result_data[227]", "result_data[228]", "result_data[229]", "result_data[230]", "result_data[231]", "result_data[232]", "result_data[233]", "result_data[234]", "result_data[235]", "result_data[236]", "result_data[237]", "result_data[238]", "result_data[239]", "result_data[240]", "result_data[241]", "result_data[242]", "result_data[243]", "result_data[244]", "result_data[245]", "result_data[246]", "result_data[247]", "result_data[248]", "result_data[249]", "result_data[250]", "result_data[251]", "result_data[252]", "result_data[253]", "result_data[254]", "result_data[255]"]
reason = "bits 31:28 of each lane's result slot and the slots of absent lanes are driven 0 by the specification"

[[allow]]
what   = "unread_input"
names  = ["load_data[28]", "load_data[29]", "load_data[30]", "load_data[31]", "load_data[60]", "load_data[61]", "load_data[62]", "load_data[63]", "load_data[92]", "load_data[93]", "load_data[94]", "load_data[95]", "load_data[124]", "load_data[125]", "load_data[126]", "load_data[127]", "load_data[156]", "load_data[157]", "load_data[158]", "load_data[159]", "load_data[188]", "load_data[189]", "load_data[190]", "load_data[191]", "load_data[192]", "load_data[193]", "load_data[194]", "load_data[195]", "load_data[196]", "load_data[197]", "load_data[198]", "load_data[199]", "load_data[200]", "load_data[201]", "load_data[202]", "load_data[203]", "load_data[204]", "load_data[205]", "load_data[206]", "load_data[207]", "load_data[208]", "load_data[209]", "load_data[210]", "load_data[211]", "load_data[212]", "load_data[213]", "load_data[214]", "load_data[215]", "load_data[216]", "load_data[217]", "load_data[218]", "load_data[219]", "load_data[220]", "load_data[221]", "load_data[222]", "load_data[223]", "load_data[224]", "load_data[225]", "load_data[226]", "load_data[227]", "load_data[228]", "load_data[229]", "load_data[230]", "load_data[231]", "load_data[232]", "load_data[233]", "load_data[234]", "load_data[235]", "load_data[236]", "load_data[237]", "load_data[238]", "load_data[239]", "load_data[240]", "load_data[241]", "load_data[242]", "load_data[243]", "load_data[244]", "load_data[245]", "load_data[246]", "load_data[247]", "load_data[248]", "load_data[249]", "load_data[250]", "load_data[251]", "load_data[252]", "load_data[253]", "load_data[254]", "load_data[255]", "s_axil_awprot", "s_axil_arprot", "s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "the specification ignores bits 31:28 of each load slot, the slots of absent lanes, the protection bits and the byte offset within a register"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

# In capture and scan_enable, test_mode holds every reset copy deasserted
# behind its second stage, and each reset pin still reaches only the first
# stages.
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_fabric_n"]
modes  = ["capture", "scan_enable"]
reason = "each reset pin reaches only the two-flop copies in both clock domains, whose outputs test_mode holds deasserted"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.cmd_req_q"]
reason = "command request of the four-phase handshake, fabric to core"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cmd_core.ack_q"]
reason = "command acknowledge of the four-phase handshake, core to fabric"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reset_core.u_sync.q", "u_cmd_core.drop_fabric_q", "u_engine.engine_busy"]
reason = "STATUS levels kept in the core domain: CORE_RESET, DROP_FABRIC and ENGINE_BUSY"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.cmd_queue_q", "u_regs.cmd_set_q", "u_regs.cmd_word_q", "u_regs.g_slot*"]
reason = "command fields and staging slots, held by the hold rule while the request is up and captured once the synchronized request is confirmed"
