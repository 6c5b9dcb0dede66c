include = "signoff/chert_cac.limits.toml"
design = "design.json"
patience = 4

# the layout is the timing ECO's variant of the routed design (make eco)
[files]
synth = "build/flow/results/asap7/chert_cac/base/1_2_yosys.v"
odb = "build/flow/results/asap7/chert_cac/eco/6_final.odb"
gds = "build/flow/results/asap7/chert_cac/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# scan chains are stitched after global placement, and scan_out is tied low in the RTL until then
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset pin, taken only by the two-flop synchronizer cac_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["shift"]
reason = "shift leaves scan_en free, so the pin reaches the synchronizer as in func; the tester holds it released while shifting"

# hand-off views, written by make views
[[rebuilt]]
committed = "views/chert_cac.lef"
built = "build/views/chert_cac.lef"

[[rebuilt]]
committed = "views/chert_cac_*_late.lib"
built = "build/views/chert_cac_*_late.lib"

[[rebuilt]]
committed = "views/chert_cac_*_early.lib"
built = "build/views/chert_cac_*_early.lib"
