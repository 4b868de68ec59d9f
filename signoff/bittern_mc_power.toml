# Release 1.2: the 4-lane block with clock gates on the register groups that
# load in some cycles only, in the outline and pins of release 1.1. Its RTL
# is the patched copy that make builds under build/flow_power/src.
include = "signoff/bittern_mc_power.limits.toml"
design = "variants/power/design.json"

[files]
synth = "build/flow_power/synth/bittern_mc.v"
def = "build/flow_power/eco/bittern_mc.def"
gds = "build/flow_power/eco/bittern_mc.gds"

# FROZEN
# A new layout from the same scripts, held to the final layout of release 1.1
# at its edges, so that the parent takes it in place of release 1.1.
[frozen]
start = "build/flow/rlast/layout/bittern_mc.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.2 replaces release 1.1 in the parent's floorplan, so its ports, pin shapes and places, pin order and die stay those of the release 1.1 layout"

[[macro]]
name = "fakeram_256x128"

# HAND-OFF VIEWS
# The committed abstract and timing models must equal those that make
# handoff builds from this layout.
[[rebuilt]]
committed = "views/bittern_mc_power.lef"
built = "build/flow_power/handoff/bittern_mc_power.lef"

[[rebuilt]]
committed = "views/bittern_mc_power_*.lib"
built = "build/flow_power/handoff/bittern_mc_power_*.lib"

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
