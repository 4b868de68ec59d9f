# Release 1.1: the AXI last-beat check, a functional ECO on the 1.0 layout.
# The bench, coverage, mutants and equivalence judge the patched RTL.
include = "signoff/bittern_mc.limits.toml"
name = "bittern_mc-rlast"
design = "eco/rlast/design.json"

[files]
synth = "build/flow/rlast/synth/bittern_mc.v"
def = "build/flow/rlast/layout/bittern_mc.def"
gds = "build/flow/rlast/layout/bittern_mc.gds"

# FROZEN
# The ECO starts from the routed and hold-mended 1.0 layout. Only new cells
# are placed, so every cell of 1.0 keeps its place except the two gates that
# fed the AXI error flag and drive nothing after the patch. The clock tree
# keeps its buffers and places and gains the new registers as sinks.
[frozen]
start = "build/flow/eco/bittern_mc.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["remap16016", "remap16017", "u_axi_rd.len_*", "u_axi_rd.burst_beat*", "u_axi_rd.beat_taken*", "u_axi_rd.beat_last*"]
reason = "remap16016 and remap16017 fed only the old next state of the AXI error flag and are swept; the length store, its pointers, the beat count and the registered beat and flag are the patch's new registers, which join the clock tree as sinks"

[[macro]]
name = "fakeram_256x128"

# HAND-OFF VIEWS
# The committed abstract and timing models must equal those that make
# handoff builds from this layout.
[[rebuilt]]
committed = "views/bittern_mc.lef"
built = "build/flow/handoff/bittern_mc.lef"

[[rebuilt]]
committed = "views/bittern_mc_ss.lib"
built = "build/flow/handoff/bittern_mc_ss.lib"

[[rebuilt]]
committed = "views/bittern_mc_ff.lib"
built = "build/flow/handoff/bittern_mc_ff.lib"

[[mode]]
name = "func"
sdc = ["flow/bittern_mc.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/bittern_mc.sdc"]

# PORTS
# The lock gives budgets for the interfaces in func and for the scan ports
# in shift. In the other mode each keeps the budget it has in its own.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 2.0

[[timing.port]]
name = "cmd_*"
modes = ["shift"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 2.0

[[timing.port]]
name = "pred_*"
modes = ["shift"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 2.0

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.370]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 2.0

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 2.0

# Clocks, resets and test_mode have no budget, only the interface's driver.
[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "pclk"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "rst_n"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "presetn"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "test_mode"
driver = "BUFx2_ASAP7_75t_L"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous reset pins, each released through a three-stage synchronizer in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.send_req", "u_apb.commit_ack"]
reason = "commit handshake: the request crosses from pclk to clk and its acknowledge back, each through a three-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.held_set", "u_apb.held_gen", "u_apb.held_commit", "u_apb.held_clear"]
reason = "the committed set is held in pclk while its request is high, and clk loads it only after the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.status_req", "u_apb.status_ack"]
reason = "status handshake: the request crosses from clk to pclk and its acknowledge back, each through a three-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.status_snapshot"]
reason = "the status snapshot is held in clk while its request is high, and pclk loads it only after the synchronized request"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]"]
reason = "every burst starts on a 32-byte beat, because bases, offsets and pitches are multiples of 32 bytes"

# TEST
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops at the floorplan and the chains are stitched after the first global placement"

# ECO GOALS
# The patch synthesizes to 242 cells (197 gates and 45 registers in the cones
# of the changed and new registers), so the ECO may add at most twice that.
[[goal]]
figure = "cells_added"
max = 484

[[goal]]
figure = "cells_moved"
max = 0

[power]
workload = "test=workload"
