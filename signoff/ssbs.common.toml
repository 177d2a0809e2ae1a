[[mode]]
name = "func"
sdc = ["constraints/ssbs_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ssbs_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains and their lockup latches are stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches hold the last pclk bit of a chain for half a cycle where it passes to clk flops"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.first_stage"]
reason = "outside pin, asserted asynchronously and released through the clk reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_sync.first_stage"]
reason = "outside pin, asserted asynchronously and released through the pclk reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_apb_reset_sync.second_stage", "u_core_reset_sync.second_stage"]
reason = "each domain sees the other's synchronized reset through a two-flop synchronizer and treats the crossing as idle while it is asserted"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_registers.record_acknowledge", "u_apb_registers.start_waiting", "u_search_control.core_busy", "u_search_control.record_request", "u_search_control.start_acknowledge"]
reason = "request, acknowledge and busy levels of the start and record handshakes, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_registers.config_verdict_timeout", "u_apb_registers.config_threshold", "u_apb_registers.config_stop_on_pass", "u_apb_registers.config_llr_shift", "u_apb_registers.config_input_timeout", "u_apb_registers.config_qcl_select", "u_apb_registers.config_cell_id", "u_apb_registers.config_candidates"]
reason = "configuration is static while a window runs and is sampled by the core only when the synchronized start request is taken"

[[crossing]]
scheme = "qualified"
from = ["u_search_control.record_data"]
reason = "a result record is held stable until acknowledged and is captured in pclk only after its synchronized record request"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pprot", "crc_data[1]", "crc_data[2]", "crc_data[3]", "crc_data[4]", "crc_data[5]", "crc_data[6]", "crc_data[7]", "crc_data[13]", "crc_data[14]", "crc_data[15]"]
reason = "registers are word aligned and take no protection type, and the decoder's verdict word carries only its tag (bits 12 to 8) and pass flag (bit 0)"
