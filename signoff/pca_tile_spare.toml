# Karibibite-PCA tile of release 1.3: the spare base, on the routed tile of release 1.1,
# under the tile's locked limits
include = "signoff/pca_tile.limits.toml"
design = "designs/pca_tile.json"

[vars]
spare = "build/flow/tile_spare"

[files]
synth = "build/flow/tile/synth/pca_tile.v"
def = "$spare/final.def"
gds = "$spare/final.gds"

# The top's SRAMs, which the bench of the tile where it stands simulates by their models.
# The pixel SRAM takes the kit's views, as at the top.
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/pca_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pca_tile_shift.sdc"]

# Port budgets, as derived in the floorplan document. Every tile port is registered at
# the boundary and the spines' long wires lie outside the tile. The top takes two thirds
# of the period on the operands and the reset, and 6.2 and 6.3 ns on the pairs and
# results, which cross the die from the banks.
[[timing.port]]
name = ["acc_*", "rot_cs_*"]
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["rot_x*", "rot_y*", "rot_valid", "rot_pair*", "rot_dir"]
modes = ["func"]
input_ns = [0.0, 6.2]

[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_ns = [0.0, 6.3]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func", "shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Scan flip-flops are swapped in and stitched by the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps every flip-flop for its scan twin after the floorplan and stitches two chains by location"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the port belongs to the scan interface that the top drives; the tile has no reset synchronizer for it to bypass"

# The routed tile of release 1.1 is the start. Spare cells are added in free sites only,
# so no start cell moves, is resized or removed. The clock tree keeps its cells, places
# and sinks but for the spares: each cluster's leaf buffer is a new sink of a parent in
# the register tree, and its two flip-flops are the leaf's sinks.
[frozen]
start = "build/flow/tile/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["spare_*"]
reason = "the spare clusters add leaf buffers and flip-flops to the clock tree; every start cell of the tree keeps its place and sinks"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
