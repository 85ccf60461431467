include = "signoff/occ.limits.toml"
design = "design.json"

[files]
synth = "build/occ/base/results/1_2_yosys.v"
odb = "build/occ/base/results/6_final.odb"
gds = "build/occ/base/results/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/occ_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/occ_shift.sdc"]

# Scan pins
# The tester takes a quarter of the period outside the block on each scan pin, in both modes.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0, 25]
output_pct = [0, 25]

# Functional pins in shift mode
# The tester holds or ignores them while it shifts, and they keep their functional budgets.
[[timing.port]]
name = ["vec_in_*", "map_in_*", "map_out_*"]
modes = ["shift"]
input_ns = [0.0, 2.55]
output_ns = [0.0, 2.55]

[[timing.port]]
name = ["ahb_*", "fab_rst_n"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["frame_start", "frame_done", "irq"]
modes = ["shift"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

# Memories
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after placement, and scan_out is tied low in the RTL"

# Core reset
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage*"]
modes = ["func"]
reason = "the pin is sampled by a two-flop synchronizer, so the core enters and leaves reset on core_clk edges"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the synchronizer and the pin resets the core directly; the tester moves it only with both clocks stopped"

# Fabric reset into the core
[[crossing]]
scheme = "reset"
from = ["fab_rst_n"]
to = ["u_cfg_sync.u_fabric_reset_sync.stage*"]
reason = "the core sees a fabric reset through its own synchronizer and clears the interrupt state with it"

# Configuration handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_sync.config_request", "u_cfg_sync.config_acknowledge"]
reason = "four-phase handshake; each side holds its level until the other side's answer has come through"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_sync.config_shadow"]
reason = "the shadow is loaded a cycle before the request rises and held until the acknowledge falls, and the core takes it only on the synchronized request"

# Status back to the fabric
[[crossing]]
scheme = "synchroniser"
from = ["busy", "start_pending", "irq_pending"]
reason = "status bits read through a synchronizer each; a read may return a value a few cycles old"

[[crossing]]
scheme = "reset"
from = ["core_rst_n_synced"]
to = ["u_cfg_sync.u_status_sync.stage*"]
reason = "STATUS.CORE_RESET shows the synchronized core reset through the status synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_sync.counter_request", "u_cfg_sync.counter_acknowledge"]
reason = "four-phase handshake that brings the frame and label counters to the fabric"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_sync.counter_snapshot"]
reason = "the snapshot is held from its request until the acknowledge falls, and the fabric takes it only on the synchronized request"

# Interrupt enables and clears
[[crossing]]
scheme = "synchroniser"
from = ["fabric_irq_enable", "u_cfg_sync.clear_toggle"]
reason = "enables pass as levels, and each clear as a toggle that the core turns back into a pulse"

# Utilization of the base outline, the specification's limit
[[goal]]
figure = "utilisation_pct"
max = 43
