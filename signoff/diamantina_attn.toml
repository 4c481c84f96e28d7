# diamantina_attn, the top level, as built by the project's flow
include = ["signoff/diamantina_attn.limits.toml", "signoff/diamantina_attn.bumps.toml"]
design = "design.json"
# The top is 122,000 cells with four partitions flattened into its GDS: every tool's time-out is doubled.
patience = 2

[files]
synth = "build/diamantina_attn/synth.v"
odb = "build/diamantina_attn/final.odb"
gds = "build/diamantina_attn/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/diamantina_attn.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/diamantina_attn.shift.sdc"]

# scan ports in functional mode, where they only reach the chains: tester timing as in shift
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

# K/V banks
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# merge partials
[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

# merge statistics, and the partitions' statistics; the kit's model has other ports than the LEF
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

# inside the partitions; the kit ships no model
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

# inside the partitions
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# the hardened partition, four copies, with its views from its own run
[[macro]]
name = "attn_partition"
lef = "build/attn_partition/attn_partition.lef"
gds = "build/attn_partition/final.gds"
lib = { slow = "build/attn_partition/attn_partition_slow.lib", typical = "build/attn_partition/attn_partition_typ.lib", fast = "build/attn_partition/attn_partition_fast.lib" }

# reset pins, each sampled by its own two-flop synchroniser
[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_rst_n"]
modes = ["func"]
reason = "outside reset pins, synchronised in their own domains"

# in test mode the reset pins reach the registers directly
[[crossing]]
scheme = "other"
from = ["rst_n", "apb_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronisers, so the tester drives the resets"

# APB control and status, between apb_clk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.enable_bit", "u_apb_regs.clear_toggle", "u_apb_regs.publish_request", "u_apb_regs.publish_acknowledge"]
reason = "control bit, clear toggle and the snapshot's request and acknowledge toggles, each through a two-flop synchroniser"

[[crossing]]
scheme = "reset"
from = ["u_apb_core_reset.stage_n", "u_apb_reset.logic_stage_n"]
reason = "each domain's logic reset reaches the other through a two-flop synchroniser: the core reset only as STATUS.CORE_RESET, and the APB reset as apb_running, which masks CLEAR and clears the snapshot request, so the APB reset clears both ends of the snapshot handshake and a core reset neither"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.snapshot"]
to = ["u_apb_regs.busy_copy", "u_apb_regs.header_error_copy", "u_apb_regs.header_errors_copy", "u_apb_regs.interval_copy", "u_apb_regs.kv_beats_copy", "u_apb_regs.segments_copy"]
reason = "the snapshot loads only with a request toggle, which the core makes out of both resets (rst_n and apb_running) and with no request open; a core reset keeps an open request, so the snapshot holds from each toggle until the core sees the acknowledge of the copy edge that answers it, and the copies load one apb_clk edge after the synchronised request toggles"

# the control register uses only the enable and clear bits of a write
[[allow]]
what = "unread_input"
names = ["apb_pwdata[2]", "apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "CTRL bits 31 to 2 read 0 and ignore writes (interface, APB registers)"

# scan flops and chains from the layout flow; the partitions' chains are threaded through the top's
[[inserted]]
hold = { scan_en = 0, "attn_partition/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for SDFH and stitched into chains after placement; the partitions' chain inputs, tied low in the synthesised top, then come from the top's chains and matter only while scan_en is 1"
