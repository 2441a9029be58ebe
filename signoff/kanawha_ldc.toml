# Kanawha-LDC sign-off configuration

include = ["signoff/kanawha_ldc.limits.toml", "signoff/kanawha_ldc.power.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/kanawha_ldc/synth.v"
odb = "build/flow/kanawha_ldc/final.odb"
gds = "build/flow/kanawha_ldc/final.gds"

# Seven-metal stack
# The layout is made on the technology LEF that scripts/derive_stack.py derives
# from the kit's by deleting M8, M9, V7 and V8. Naming it here makes the routing
# check hold the database to that stack and take its rules and resistances
# from it, where the kit's own LEF would still offer M8 and M9.
[platform]
lef = [
  "build/platform/asap7_tech_7m.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/kanawha_ldc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kanawha_ldc.shift.sdc"]

# Scan ports in functional mode
# The functional constraints time each chain's ports like the prediction port
# (core chains), the statistics port (pixel chain) or the APB (APB chains). The
# specification gives scan ports a budget only in shift, so this entry asks
# 560 ps of each, the least of those three.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

# Memories
# The kit's macros, simulated by the project's models of the specification's
# single-port memory, which also report each macro's enable, write enable and
# address to the bench's memory-enable monitor (tb/ldc_macro_models.sv)
[[macro]]
name = "fakeram_256x128"
model = ["tb/ldc_macro_models.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/ldc_macro_models.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched after synthesis, and the RTL ties scan_out to 0; scan_mode stays free because the RTL's reset bypass is the same in the netlist, and the bench resets in scan mode"

# Inputs that the design leaves unread
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable"]
reason = "registers are word-addressed, and a transfer starts on apb_psel alone and is answered in its access cycle, so the byte-address bits and apb_penable select nothing"

[[allow]]
what = "unread_input"
names = ["stats_data[39]", "stats_data[46]", "stats_data[47]", "stats_data[48]", "stats_data[49]", "stats_data[50]", "stats_data[51]", "stats_data[52]", "stats_data[53]", "stats_data[54]", "stats_data[55]", "stats_data[56]", "stats_data[57]", "stats_data[58]", "stats_data[59]", "stats_data[60]", "stats_data[61]", "stats_data[62]", "stats_data[63]"]
reason = "a statistics beat carries fields in bits 38:0 and 45:40 only, and the FIFO stores just those"

# Reset ports
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_pix_n", "rst_apb_n"]
modes = ["func"]
reason = "each reset port is asserted asynchronously and released through a two-stage ldc_reset_sync in every clock domain that it reaches"

# Statistics FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_stats_ingest.u_fifo.*"]
to = ["u_stats_ingest.u_fifo.u_write_pointer_sync.first_stage", "u_stats_ingest.u_fifo.u_read_pointer_sync.first_stage"]
reason = "the write and read pointers are Gray-coded, so one bit changes at a time, and each crosses through a two-stage ldc_sync"

[[crossing]]
scheme = "qualified"
from = ["u_stats_ingest.u_fifo.storage"]
reason = "an entry is written on clk_pix before the write pointer that covers it crosses, and clk_core reads it only once the synchronized pointer shows it"

# Configuration commit and table access
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.u_commit_handshake.apb_request", "u_apb_regs.u_commit_handshake.core_acknowledge", "u_apb_regs.u_table_handshake.apb_request", "u_apb_regs.u_table_handshake.core_acknowledge"]
reason = "request and acknowledge of the four-phase handshakes for the commit and the table access, each through a two-stage ldc_sync"

[[crossing]]
scheme = "qualified"
from = ["config_run", "config_width", "config_height", "config_iterations", "config_step", "config_code_max", "config_blend", "config_column_map", "config_row_map"]
reason = "the committed set stays stable while the commit request is high, and the sequencer copies it only after the synchronized request has arrived"

[[crossing]]
scheme = "qualified"
from = ["table_write", "table_select", "table_bank", "table_address", "table_write_data"]
reason = "the staged table access stays stable while the table request is high, and the sequencer takes it only after the synchronized request has arrived"

[[crossing]]
scheme = "qualified"
from = ["table_access_data", "u_apb_regs.table_refused"]
reason = "the word read and the refusal flag settle before the core raises its acknowledge and hold until the next access, and the APB side takes them after the synchronized acknowledge"

# Core status
[[crossing]]
scheme = "synchroniser"
from = ["core_busy", "solve_count_gray", "drop_count_gray"]
reason = "core_busy is a level, and the solve and dropped-beat counts are Gray-coded registers, so each crosses to clk_apb through a two-stage ldc_sync"

# Power on the workload's solve window
[power]
mode = "func"
workload = "test=workload"
from_ns = "solve_start_ns"
to_ns = "solve_end_ns"

# Feed points, generated from the flow's power grid
[[rebuilt]]
committed = "signoff/kanawha_ldc.power.toml"
built = "build/signoff_cfg/kanawha_ldc.power.toml"

# Coverage
[[coverage.exclude]]
module = "ldc_window_loader"
text = ["end else if (read_lost) begin"]
reason = "a code read and a code write meet on one macro only if a pass reads a set within 8 + LANES cycles of the previous pass's last write to it, and a pass first reads a row at least 90 cycles after its start, so the retry after a lost read is never taken"

# Setup margin kept through power recovery
# Release 1.2 had +36.7 ps at SS; recovery may spend some of it, not all.
[[goal]]
figure = "setup_slack_ns"
min = 0.020
