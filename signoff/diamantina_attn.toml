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

# scan flops and chains from the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for SDFH and stitched into chains after placement"
