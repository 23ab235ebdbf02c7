include = "signoff/sado_gmp.limits.toml"
design = "design.json"

[files]
synth = "build/sado_gmp/1_synth.v"
def = "build/sado_gmp/9_eco.def"
gds = "build/sado_gmp/9_eco.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/sado_gmp.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sado_gmp.shift.sdc"]

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through its two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives the domain resets from the pins"

# ring handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request_q", "u_regs.acknowledge_q"]
reason = "four-phase request and acknowledge, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_reset.sync_q"]
reason = "the core half sees the ring reset through a two-flop synchronizer and drops its acknowledge"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.sync_q"]
reason = "the core reset sets the ring side's core-in-reset flag at once and releases it through two ring_clk flops"

[[crossing]]
scheme = "qualified"
from = ["u_ring.write_q", "u_ring.address_q", "u_ring.data_q"]
reason = "the request bundle is held while the request is up and read only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.status_q", "u_regs.answer_q"]
reason = "the read data is held while the acknowledge is up and latched only after the synchronized acknowledge"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin and stitches the chains after global placement"
