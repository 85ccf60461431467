include = "signoff/occ.limits.toml"
design = "design.json"

# The narrow outline's layout is its ECO's, which make writes as the narrow variant's -eco twin. Modes, ports,
# memories, scan, allowed structure and crossings are the base configuration's, since the netlist is the same.
[vars]
variant = "narrow"

[files]
synth = "build/occ/$variant/results/1_2_yosys.v"
odb = "build/occ/$variant-eco/results/6_final.odb"
gds = "build/occ/$variant-eco/results/6_final.gds"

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

# Prior-map ready fault
[[fault]]
name = "map_in_ready_lead"
patch = "tests/cases/map_in_ready_fault.patch"
fails = "bench:run/test=workload"

# Register port bits outside the register map
[[allow]]
what = "constant_output"
names = ["ahb_hrdata[24]", "ahb_hrdata[25]", "ahb_hrdata[28]", "ahb_hrdata[29]", "ahb_hrdata[30]", "ahb_hrdata[31]"]
reason = "No register has a field above bit 23, and the ID value 0x0CC0_0100 has 0 in bits 24, 25 and 28 to 31, so these read 0 at every address (Interface, Register port). Bits 26 and 27 are the ID's ones and are not constant."

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]"]
reason = "Every register is a word at a word-aligned address, and a transfer whose size is not a word gets the ERROR response. AHB-Lite requires a word transfer to be aligned, so these bits are 0 in every transfer that is taken, and the map ignores them (Interface, Register port)."

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "HTRANS[0] tells SEQ from NONSEQ and BUSY from IDLE. The port has no wait states and keeps no burst state, so it takes SEQ and NONSEQ alike on HTRANS[1] and answers IDLE and BUSY alike with a zero-wait OKAY."

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "No writable field lies above bit 23 (the two thresholds are the widest, bits 23:0), and bits outside the fields ignore writes (Interface, Register port)."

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
from = ["u_cfg_sync.config_shadow", "u_cfg_sync.irq_enable_shadow"]
reason = "the configuration and the interrupt enables share one shadow, loaded a cycle before the request rises and held until the acknowledge falls, and the core takes the whole set only on the synchronized request"

# Status back to the fabric
[[crossing]]
scheme = "reset"
from = ["core_rst_n_synced"]
to = ["u_cfg_sync.u_reset_status_sync.stage*"]
reason = "STATUS.CORE_RESET is the one status bit that crosses alone, since the snapshot stops in core reset; while it reads 1 the fabric shows the other status and pending bits at their reset values, so no read mixes it with a snapshot"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_sync.counter_request", "u_cfg_sync.counter_acknowledge"]
reason = "four-phase handshake that brings the status bits, pending bits and counters to the fabric as one snapshot"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_sync.counter_snapshot"]
reason = "the snapshot is loaded at the edge the request rises and held until the acknowledge falls, and the fabric takes it whole only on the synchronized request, so a read of STATUS or IRQ_STATUS never mixes bits from two core cycles"

# Interrupt clears
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_sync.clear_toggle"]
reason = "each clear bit is a toggle that the core turns back into a pulse; the two bits act on separate pending bits, so a clear of both may land in different core cycles"

# Utilization of the narrow outline, the specification's limit once the strip is given up
[[goal]]
figure = "utilisation_pct"
max = 48

# Kept from the base
# The same logic and pins as the base's final layout. The east pins move with the east edge at the same
# heights and in the same order, which pin_order holds.
[frozen]
start = "build/occ/base-eco/results/6_final.odb"
keep = ["logic", "pins", "pin_order"]
except = ["test_mode", "scan_en", "scan_in*", "scan_out*"]
reason = "The east pins (test mode and scan) sit on the east edge, which the narrow outline moves 169.44 um west."

# Supply feed points, where the chip's TopMetal2 straps cross ours (the integration notes, Power)
# Written by scripts/power_sources.tcl from the floorplan of the narrow outline, whose 35 straps of each
# net are the base's first 35.
[power]
sources.VDD = [
  ["TopMetal1", 61.48, 110.0], ["TopMetal1", 61.48, 410.0], ["TopMetal1", 61.48, 710.0], ["TopMetal1", 61.48, 1010.0], ["TopMetal1", 61.48, 1310.0],
  ["TopMetal1", 137.08, 110.0], ["TopMetal1", 137.08, 410.0], ["TopMetal1", 137.08, 710.0], ["TopMetal1", 137.08, 1010.0], ["TopMetal1", 137.08, 1310.0],
  ["TopMetal1", 212.68, 110.0], ["TopMetal1", 212.68, 410.0], ["TopMetal1", 212.68, 710.0], ["TopMetal1", 212.68, 1010.0], ["TopMetal1", 212.68, 1310.0],
  ["TopMetal1", 288.28, 110.0], ["TopMetal1", 288.28, 410.0], ["TopMetal1", 288.28, 710.0], ["TopMetal1", 288.28, 1010.0], ["TopMetal1", 288.28, 1310.0],
  ["TopMetal1", 363.88, 110.0], ["TopMetal1", 363.88, 410.0], ["TopMetal1", 363.88, 710.0], ["TopMetal1", 363.88, 1010.0], ["TopMetal1", 363.88, 1310.0],
  ["TopMetal1", 439.48, 110.0], ["TopMetal1", 439.48, 410.0], ["TopMetal1", 439.48, 710.0], ["TopMetal1", 439.48, 1010.0], ["TopMetal1", 439.48, 1310.0],
  ["TopMetal1", 515.08, 110.0], ["TopMetal1", 515.08, 410.0], ["TopMetal1", 515.08, 710.0], ["TopMetal1", 515.08, 1010.0], ["TopMetal1", 515.08, 1310.0],
  ["TopMetal1", 590.68, 110.0], ["TopMetal1", 590.68, 410.0], ["TopMetal1", 590.68, 710.0], ["TopMetal1", 590.68, 1010.0], ["TopMetal1", 590.68, 1310.0],
  ["TopMetal1", 666.28, 110.0], ["TopMetal1", 666.28, 410.0], ["TopMetal1", 666.28, 710.0], ["TopMetal1", 666.28, 1010.0], ["TopMetal1", 666.28, 1310.0],
  ["TopMetal1", 741.88, 110.0], ["TopMetal1", 741.88, 410.0], ["TopMetal1", 741.88, 710.0], ["TopMetal1", 741.88, 1010.0], ["TopMetal1", 741.88, 1310.0],
  ["TopMetal1", 817.48, 110.0], ["TopMetal1", 817.48, 410.0], ["TopMetal1", 817.48, 710.0], ["TopMetal1", 817.48, 1010.0], ["TopMetal1", 817.48, 1310.0],
  ["TopMetal1", 893.08, 110.0], ["TopMetal1", 893.08, 410.0], ["TopMetal1", 893.08, 710.0], ["TopMetal1", 893.08, 1010.0], ["TopMetal1", 893.08, 1310.0],
  ["TopMetal1", 968.68, 110.0], ["TopMetal1", 968.68, 410.0], ["TopMetal1", 968.68, 710.0], ["TopMetal1", 968.68, 1010.0], ["TopMetal1", 968.68, 1310.0],
  ["TopMetal1", 1044.28, 110.0], ["TopMetal1", 1044.28, 410.0], ["TopMetal1", 1044.28, 710.0], ["TopMetal1", 1044.28, 1010.0], ["TopMetal1", 1044.28, 1310.0],
  ["TopMetal1", 1119.88, 110.0], ["TopMetal1", 1119.88, 410.0], ["TopMetal1", 1119.88, 710.0], ["TopMetal1", 1119.88, 1010.0], ["TopMetal1", 1119.88, 1310.0],
  ["TopMetal1", 1195.48, 110.0], ["TopMetal1", 1195.48, 410.0], ["TopMetal1", 1195.48, 710.0], ["TopMetal1", 1195.48, 1010.0], ["TopMetal1", 1195.48, 1310.0],
  ["TopMetal1", 1271.08, 110.0], ["TopMetal1", 1271.08, 410.0], ["TopMetal1", 1271.08, 710.0], ["TopMetal1", 1271.08, 1010.0], ["TopMetal1", 1271.08, 1310.0],
  ["TopMetal1", 1346.68, 110.0], ["TopMetal1", 1346.68, 410.0], ["TopMetal1", 1346.68, 710.0], ["TopMetal1", 1346.68, 1010.0], ["TopMetal1", 1346.68, 1310.0],
  ["TopMetal1", 1422.28, 110.0], ["TopMetal1", 1422.28, 410.0], ["TopMetal1", 1422.28, 710.0], ["TopMetal1", 1422.28, 1010.0], ["TopMetal1", 1422.28, 1310.0],
  ["TopMetal1", 1497.88, 110.0], ["TopMetal1", 1497.88, 410.0], ["TopMetal1", 1497.88, 710.0], ["TopMetal1", 1497.88, 1010.0], ["TopMetal1", 1497.88, 1310.0],
  ["TopMetal1", 1573.48, 110.0], ["TopMetal1", 1573.48, 410.0], ["TopMetal1", 1573.48, 710.0], ["TopMetal1", 1573.48, 1010.0], ["TopMetal1", 1573.48, 1310.0],
  ["TopMetal1", 1649.08, 110.0], ["TopMetal1", 1649.08, 410.0], ["TopMetal1", 1649.08, 710.0], ["TopMetal1", 1649.08, 1010.0], ["TopMetal1", 1649.08, 1310.0],
  ["TopMetal1", 1724.68, 110.0], ["TopMetal1", 1724.68, 410.0], ["TopMetal1", 1724.68, 710.0], ["TopMetal1", 1724.68, 1010.0], ["TopMetal1", 1724.68, 1310.0],
  ["TopMetal1", 1800.28, 110.0], ["TopMetal1", 1800.28, 410.0], ["TopMetal1", 1800.28, 710.0], ["TopMetal1", 1800.28, 1010.0], ["TopMetal1", 1800.28, 1310.0],
  ["TopMetal1", 1875.88, 110.0], ["TopMetal1", 1875.88, 410.0], ["TopMetal1", 1875.88, 710.0], ["TopMetal1", 1875.88, 1010.0], ["TopMetal1", 1875.88, 1310.0],
  ["TopMetal1", 1951.48, 110.0], ["TopMetal1", 1951.48, 410.0], ["TopMetal1", 1951.48, 710.0], ["TopMetal1", 1951.48, 1010.0], ["TopMetal1", 1951.48, 1310.0],
  ["TopMetal1", 2027.08, 110.0], ["TopMetal1", 2027.08, 410.0], ["TopMetal1", 2027.08, 710.0], ["TopMetal1", 2027.08, 1010.0], ["TopMetal1", 2027.08, 1310.0],
  ["TopMetal1", 2102.68, 110.0], ["TopMetal1", 2102.68, 410.0], ["TopMetal1", 2102.68, 710.0], ["TopMetal1", 2102.68, 1010.0], ["TopMetal1", 2102.68, 1310.0],
  ["TopMetal1", 2178.28, 110.0], ["TopMetal1", 2178.28, 410.0], ["TopMetal1", 2178.28, 710.0], ["TopMetal1", 2178.28, 1010.0], ["TopMetal1", 2178.28, 1310.0],
  ["TopMetal1", 2253.88, 110.0], ["TopMetal1", 2253.88, 410.0], ["TopMetal1", 2253.88, 710.0], ["TopMetal1", 2253.88, 1010.0], ["TopMetal1", 2253.88, 1310.0],
  ["TopMetal1", 2329.48, 110.0], ["TopMetal1", 2329.48, 410.0], ["TopMetal1", 2329.48, 710.0], ["TopMetal1", 2329.48, 1010.0], ["TopMetal1", 2329.48, 1310.0],
  ["TopMetal1", 2405.08, 110.0], ["TopMetal1", 2405.08, 410.0], ["TopMetal1", 2405.08, 710.0], ["TopMetal1", 2405.08, 1010.0], ["TopMetal1", 2405.08, 1310.0],
  ["TopMetal1", 2480.68, 110.0], ["TopMetal1", 2480.68, 410.0], ["TopMetal1", 2480.68, 710.0], ["TopMetal1", 2480.68, 1010.0], ["TopMetal1", 2480.68, 1310.0],
  ["TopMetal1", 2556.28, 110.0], ["TopMetal1", 2556.28, 410.0], ["TopMetal1", 2556.28, 710.0], ["TopMetal1", 2556.28, 1010.0], ["TopMetal1", 2556.28, 1310.0],
  ["TopMetal1", 2631.88, 110.0], ["TopMetal1", 2631.88, 410.0], ["TopMetal1", 2631.88, 710.0], ["TopMetal1", 2631.88, 1010.0], ["TopMetal1", 2631.88, 1310.0],
]
sources.VSS = [
  ["TopMetal1", 23.68, 160.0], ["TopMetal1", 23.68, 460.0], ["TopMetal1", 23.68, 760.0], ["TopMetal1", 23.68, 1060.0], ["TopMetal1", 23.68, 1360.0],
  ["TopMetal1", 99.28, 160.0], ["TopMetal1", 99.28, 460.0], ["TopMetal1", 99.28, 760.0], ["TopMetal1", 99.28, 1060.0], ["TopMetal1", 99.28, 1360.0],
  ["TopMetal1", 174.88, 160.0], ["TopMetal1", 174.88, 460.0], ["TopMetal1", 174.88, 760.0], ["TopMetal1", 174.88, 1060.0], ["TopMetal1", 174.88, 1360.0],
  ["TopMetal1", 250.48, 160.0], ["TopMetal1", 250.48, 460.0], ["TopMetal1", 250.48, 760.0], ["TopMetal1", 250.48, 1060.0], ["TopMetal1", 250.48, 1360.0],
  ["TopMetal1", 326.08, 160.0], ["TopMetal1", 326.08, 460.0], ["TopMetal1", 326.08, 760.0], ["TopMetal1", 326.08, 1060.0], ["TopMetal1", 326.08, 1360.0],
  ["TopMetal1", 401.68, 160.0], ["TopMetal1", 401.68, 460.0], ["TopMetal1", 401.68, 760.0], ["TopMetal1", 401.68, 1060.0], ["TopMetal1", 401.68, 1360.0],
  ["TopMetal1", 477.28, 160.0], ["TopMetal1", 477.28, 460.0], ["TopMetal1", 477.28, 760.0], ["TopMetal1", 477.28, 1060.0], ["TopMetal1", 477.28, 1360.0],
  ["TopMetal1", 552.88, 160.0], ["TopMetal1", 552.88, 460.0], ["TopMetal1", 552.88, 760.0], ["TopMetal1", 552.88, 1060.0], ["TopMetal1", 552.88, 1360.0],
  ["TopMetal1", 628.48, 160.0], ["TopMetal1", 628.48, 460.0], ["TopMetal1", 628.48, 760.0], ["TopMetal1", 628.48, 1060.0], ["TopMetal1", 628.48, 1360.0],
  ["TopMetal1", 704.08, 160.0], ["TopMetal1", 704.08, 460.0], ["TopMetal1", 704.08, 760.0], ["TopMetal1", 704.08, 1060.0], ["TopMetal1", 704.08, 1360.0],
  ["TopMetal1", 779.68, 160.0], ["TopMetal1", 779.68, 460.0], ["TopMetal1", 779.68, 760.0], ["TopMetal1", 779.68, 1060.0], ["TopMetal1", 779.68, 1360.0],
  ["TopMetal1", 855.28, 160.0], ["TopMetal1", 855.28, 460.0], ["TopMetal1", 855.28, 760.0], ["TopMetal1", 855.28, 1060.0], ["TopMetal1", 855.28, 1360.0],
  ["TopMetal1", 930.88, 160.0], ["TopMetal1", 930.88, 460.0], ["TopMetal1", 930.88, 760.0], ["TopMetal1", 930.88, 1060.0], ["TopMetal1", 930.88, 1360.0],
  ["TopMetal1", 1006.48, 160.0], ["TopMetal1", 1006.48, 460.0], ["TopMetal1", 1006.48, 760.0], ["TopMetal1", 1006.48, 1060.0], ["TopMetal1", 1006.48, 1360.0],
  ["TopMetal1", 1082.08, 160.0], ["TopMetal1", 1082.08, 460.0], ["TopMetal1", 1082.08, 760.0], ["TopMetal1", 1082.08, 1060.0], ["TopMetal1", 1082.08, 1360.0],
  ["TopMetal1", 1157.68, 160.0], ["TopMetal1", 1157.68, 460.0], ["TopMetal1", 1157.68, 760.0], ["TopMetal1", 1157.68, 1060.0], ["TopMetal1", 1157.68, 1360.0],
  ["TopMetal1", 1233.28, 160.0], ["TopMetal1", 1233.28, 460.0], ["TopMetal1", 1233.28, 760.0], ["TopMetal1", 1233.28, 1060.0], ["TopMetal1", 1233.28, 1360.0],
  ["TopMetal1", 1308.88, 160.0], ["TopMetal1", 1308.88, 460.0], ["TopMetal1", 1308.88, 760.0], ["TopMetal1", 1308.88, 1060.0], ["TopMetal1", 1308.88, 1360.0],
  ["TopMetal1", 1384.48, 160.0], ["TopMetal1", 1384.48, 460.0], ["TopMetal1", 1384.48, 760.0], ["TopMetal1", 1384.48, 1060.0], ["TopMetal1", 1384.48, 1360.0],
  ["TopMetal1", 1460.08, 160.0], ["TopMetal1", 1460.08, 460.0], ["TopMetal1", 1460.08, 760.0], ["TopMetal1", 1460.08, 1060.0], ["TopMetal1", 1460.08, 1360.0],
  ["TopMetal1", 1535.68, 160.0], ["TopMetal1", 1535.68, 460.0], ["TopMetal1", 1535.68, 760.0], ["TopMetal1", 1535.68, 1060.0], ["TopMetal1", 1535.68, 1360.0],
  ["TopMetal1", 1611.28, 160.0], ["TopMetal1", 1611.28, 460.0], ["TopMetal1", 1611.28, 760.0], ["TopMetal1", 1611.28, 1060.0], ["TopMetal1", 1611.28, 1360.0],
  ["TopMetal1", 1686.88, 160.0], ["TopMetal1", 1686.88, 460.0], ["TopMetal1", 1686.88, 760.0], ["TopMetal1", 1686.88, 1060.0], ["TopMetal1", 1686.88, 1360.0],
  ["TopMetal1", 1762.48, 160.0], ["TopMetal1", 1762.48, 460.0], ["TopMetal1", 1762.48, 760.0], ["TopMetal1", 1762.48, 1060.0], ["TopMetal1", 1762.48, 1360.0],
  ["TopMetal1", 1838.08, 160.0], ["TopMetal1", 1838.08, 460.0], ["TopMetal1", 1838.08, 760.0], ["TopMetal1", 1838.08, 1060.0], ["TopMetal1", 1838.08, 1360.0],
  ["TopMetal1", 1913.68, 160.0], ["TopMetal1", 1913.68, 460.0], ["TopMetal1", 1913.68, 760.0], ["TopMetal1", 1913.68, 1060.0], ["TopMetal1", 1913.68, 1360.0],
  ["TopMetal1", 1989.28, 160.0], ["TopMetal1", 1989.28, 460.0], ["TopMetal1", 1989.28, 760.0], ["TopMetal1", 1989.28, 1060.0], ["TopMetal1", 1989.28, 1360.0],
  ["TopMetal1", 2064.88, 160.0], ["TopMetal1", 2064.88, 460.0], ["TopMetal1", 2064.88, 760.0], ["TopMetal1", 2064.88, 1060.0], ["TopMetal1", 2064.88, 1360.0],
  ["TopMetal1", 2140.48, 160.0], ["TopMetal1", 2140.48, 460.0], ["TopMetal1", 2140.48, 760.0], ["TopMetal1", 2140.48, 1060.0], ["TopMetal1", 2140.48, 1360.0],
  ["TopMetal1", 2216.08, 160.0], ["TopMetal1", 2216.08, 460.0], ["TopMetal1", 2216.08, 760.0], ["TopMetal1", 2216.08, 1060.0], ["TopMetal1", 2216.08, 1360.0],
  ["TopMetal1", 2291.68, 160.0], ["TopMetal1", 2291.68, 460.0], ["TopMetal1", 2291.68, 760.0], ["TopMetal1", 2291.68, 1060.0], ["TopMetal1", 2291.68, 1360.0],
  ["TopMetal1", 2367.28, 160.0], ["TopMetal1", 2367.28, 460.0], ["TopMetal1", 2367.28, 760.0], ["TopMetal1", 2367.28, 1060.0], ["TopMetal1", 2367.28, 1360.0],
  ["TopMetal1", 2442.88, 160.0], ["TopMetal1", 2442.88, 460.0], ["TopMetal1", 2442.88, 760.0], ["TopMetal1", 2442.88, 1060.0], ["TopMetal1", 2442.88, 1360.0],
  ["TopMetal1", 2518.48, 160.0], ["TopMetal1", 2518.48, 460.0], ["TopMetal1", 2518.48, 760.0], ["TopMetal1", 2518.48, 1060.0], ["TopMetal1", 2518.48, 1360.0],
  ["TopMetal1", 2594.08, 160.0], ["TopMetal1", 2594.08, 460.0], ["TopMetal1", 2594.08, 760.0], ["TopMetal1", 2594.08, 1060.0], ["TopMetal1", 2594.08, 1360.0],
]

# Layout decks
# The kit's extra rules take over an hour on this die, and a release of over 10,000 cells leaves them out. The main
# rules run in full.
[decks]
extra_rules = false

# Hand-off views
# The committed small views of the narrow outline equal the ones that make views writes from the final database of
# this run; make signoff writes the views before it signs off. The manifest is left out, since it holds the
# SHA-256 of the GDS, whose header carries the time it was written.
[[rebuilt]]
committed = "handoff/narrow/occ_top.lef"
built = "build/occ/$variant-views/occ_top.lef"
[[rebuilt]]
committed = "handoff/narrow/occ_top_slow.lib"
built = "build/occ/$variant-views/occ_top_slow.lib"
[[rebuilt]]
committed = "handoff/narrow/occ_top_typ.lib"
built = "build/occ/$variant-views/occ_top_typ.lib"
[[rebuilt]]
committed = "handoff/narrow/occ_top_fast.lib"
built = "build/occ/$variant-views/occ_top_fast.lib"
[[rebuilt]]
committed = "handoff/narrow/occ_top_slow_min.lib"
built = "build/occ/$variant-views/occ_top_slow_min.lib"
[[rebuilt]]
committed = "handoff/narrow/occ_top_typ_min.lib"
built = "build/occ/$variant-views/occ_top_typ_min.lib"
[[rebuilt]]
committed = "handoff/narrow/occ_top_fast_min.lib"
built = "build/occ/$variant-views/occ_top_fast_min.lib"
[[rebuilt]]
committed = "handoff/narrow/occ_func_slow.sdc"
built = "build/occ/$variant-views/occ_func_slow.sdc"
[[rebuilt]]
committed = "handoff/narrow/occ_func_typ.sdc"
built = "build/occ/$variant-views/occ_func_typ.sdc"
[[rebuilt]]
committed = "handoff/narrow/occ_func_fast.sdc"
built = "build/occ/$variant-views/occ_func_fast.sdc"
[[rebuilt]]
committed = "handoff/narrow/occ_shift_slow.sdc"
built = "build/occ/$variant-views/occ_shift_slow.sdc"
[[rebuilt]]
committed = "handoff/narrow/occ_shift_typ.sdc"
built = "build/occ/$variant-views/occ_shift_typ.sdc"
[[rebuilt]]
committed = "handoff/narrow/occ_shift_fast.sdc"
built = "build/occ/$variant-views/occ_shift_fast.sdc"
[[rebuilt]]
committed = "handoff/narrow/occ_top_pins.csv"
built = "build/occ/$variant-views/occ_top_pins.csv"
