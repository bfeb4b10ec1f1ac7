# ----------------------------------------------------------------------------
# rcw.toml  Sign-off configuration of the reconstruction writer
# ----------------------------------------------------------------------------

include = "signoff/rcw.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/orfs/results/asap7/rcw/base/1_2_yosys.v"
odb   = "build/flow/6_final.odb"
gds   = "build/flow/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.v"]

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.commit_req*", "u_config.commit_ack*", "u_ring.snap_req*", "u_config.snap_ack*"]
reason = "commit and snapshot handshakes between ring_clk and clk, each through an rcw_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.shadow*"]
reason = "shadow set, held while a commit is pending and copied on the synchronized commit_req"

[[crossing]]
scheme = "qualified"
from   = ["u_config.snap_status*"]
reason = "status snapshot, held while snap_ack is high and loaded on the synchronized snap_ack"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "asynchronous resets, released through rcw_reset_sync"

[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses rcw_reset_sync, and the tester holds both resets still while it shifts"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops and stitched into eight chains after global placement"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["ref_axi_awid", "ref_axi_awsize", "ref_axi_awburst", "ref_axi_awlock",
          "ref_axi_awcache", "ref_axi_awprot", "ref_axi_awqos",
          "dsp_axi_awid", "dsp_axi_awsize", "dsp_axi_awburst", "dsp_axi_awlock",
          "dsp_axi_awcache", "dsp_axi_awprot", "dsp_axi_awqos"]
reason = "AXI4 attributes that the specification fixes (ID 0, 16-byte INCR, normal access), driven by tie cells"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
mode = "func"
