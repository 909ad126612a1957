include = "signoff/pebble_trk.limits.toml"
design = "design.json"
# Time-outs of every tool at three times their base, for a design of this size: drc, lvs and
# routing each run for about half an hour in a whole run, and the release runs of releases 1.0
# to 1.3 passed at this setting. Mutant 0's proof is held by a processor-time limit that this
# setting does not change (runs/mutants.rst, Mutant 0's proof).
patience = 3

[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/pebble_trk.v"
# the layout after the ECO round on the routed database (make flow-eco)
def = "$flow/def/7_eco.def"
gds = "$flow/final/pebble_trk_eco.gds"

[decks]
extra_rules = false

# Release 2.0: at most 1% more power than release 1.4 over the full-load tracking window,
# setup slack of at least 5% of the period at the slow corner, and hold slack no thinner
# than release 1.3's at the fast corner.
[[goal]]
figure = "power_mw"
max = 47.72

[[goal]]
figure = "setup_slack_ns"
min = 0.365

[[goal]]
figure = "hold_slack_ns"
min = 0.063

# The testbench must see a record displacement field that stays zero, one that does not hold
# between records, and one that is five bits wide.
[[fault]]
patch = "tests/faults/record_field_zero.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/record_field_unheld.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/record_field_narrow.patch"
fails = "bench"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_256x64_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_64x64_c2_bm_bist.v"]

[[mode]]
name = "func"
sdc = ["constraints/pebble_trk_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pebble_trk_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/pebble_trk_mbist.sdc"]

[power]
mode = "func"
workload = "test=full_load"
from_ns = "track_start_ns"
to_ns = "track_end_ns"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into eight chains after global placement; the RTL ties scan_out low"
# scan and memory-test ports in functional and memory test modes
[[timing.port]]
name = "scan_in*"
modes = ["func", "mbist"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = "scan_out*"
modes = ["func", "mbist"]
output_ns = [0.0, 3.65]

[[timing.port]]
name = "mbist_done"
modes = ["func", "mbist"]
output_ns = [0.0, 3.65]

[[timing.port]]
name = "mbist_fail"
modes = ["func", "mbist"]
output_ns = [0.0, 3.65]

# every port in scan shift
[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = "out_*"
modes = ["shift"]
output_ns = [0.0, 3.65]

[[timing.port]]
name = "mbist_done"
modes = ["shift"]
output_ns = [0.0, 3.65]

[[timing.port]]
name = "mbist_fail"
modes = ["shift"]
output_ns = [0.0, 3.65]

[[timing.port]]
name = "ring_in"
modes = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "ring_shift"
modes = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "ring_update"
modes = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "ring_out"
modes = ["shift"]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "core reset pin, asserted asynchronously and released through its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
modes = ["func", "mbist"]
reason = "ring reset pin, asserted asynchronously and released through its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request", "u_ring.ack", "u_ring.wanted"]
reason = "four-phase settings handshake and the settings-wanted flag, each into a two-flop synchronizer on the receiving clock"

[[crossing]]
scheme = "qualified"
from = ["u_ring.xfer_data"]
reason = "the transfer register is held while the request is high, and the core loads it only on the rise of its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring.status_xfer"]
reason = "the status transfer register is held while the acknowledge is high, and the ring loads it only on the rise of its synchronized acknowledge"
