# Karibibite-PCA top level: how it is built, beside its locked limits
include = ["signoff/pca_top.limits.toml", "signoff/pca_top.feed.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/flow/top/synth/pca_top.v"
def = "build/flow/top/final.def"
gds = "build/flow/top/final.gds"

# The pixel SRAM takes the kit's views, as the layout does: the flow platform's copy of
# its Liberty, found first otherwise, gives its outputs a capacitance limit of 6.4e-14 pF
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The routed tile's hand-off views, whose Liberty carries its clock insertion delay
[[macro]]
name = "pca_tile"
lef = "build/flow/tile/final/pca_tile.lef"
gds = "build/flow/tile/final.gds"
lib = { slow = "build/flow/tile/final/pca_tile_slow.lib", typical = "build/flow/tile/final/pca_tile_typ.lib", fast = "build/flow/tile/final/pca_tile_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/pca_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pca_top_shift.sdc"]

# Scan flip-flops are swapped in and stitched by the layout flow
[[inserted]]
hold = { scan_en = 0, "pca_tile/scan_in[0]" = 0, "pca_tile/scan_in[1]" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps every flip-flop for its scan twin after the floorplan, stitches chains 0 to 7 through the tiles' chains and chain 8 through the ring node; the RTL ties each tile's scan inputs low, the layout drives them from the top's part of a chain, and the tile reads them only while scan_en is high"

# Resets, each released by a two-stage synchronizer in its own domain
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asserted asynchronously, released through pca_reset_sync in the domain that it resets"

# In test mode the synchronizers are bypassed and scan drives the resets
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so that the scan ports control the resets directly"

# Request and acknowledge of the configuration fetch and the status push
[[crossing]]
scheme = "synchroniser"
from = ["u_config.fetch_req", "u_config.push_req", "u_ring.fetch_ack", "u_ring.push_ack"]
reason = "four-phase handshakes between clk and ring_clk, each level through pca_sync"

# Held data, loaded when the synchronized handshake is seen
[[crossing]]
scheme = "qualified"
from = ["u_ring.config_hold", "u_config.snapshot"]
reason = "the configuration holding register and the status snapshot change only while no transfer is open, and the far side loads them behind its synchronized acknowledge or request"

# The top two bits of each 16-bit sample lane carry no data
[[allow]]
what = "unread_input"
names = ["pix_tdata[14]", "pix_tdata[15]", "pix_tdata[30]", "pix_tdata[31]", "pix_tdata[46]", "pix_tdata[47]", "pix_tdata[62]", "pix_tdata[63]"]
reason = "samples are 14 bits in 16-bit lanes, and the interface ignores bits 15 and 14 of each lane"

# The deck's extra rules run one script at a time on one core, over an hour on this die,
# and a release of a block over 10,000 cells leaves them out as well
[decks]
extra_rules = false

# Planted faults of the hold_means logic, which the bench's hold_means run must catch
[[fault]]
name = "frame_copy_bypassed"
patch = "tests/faults/frame_copy_bypassed.patch"
fails = "bench"

[[fault]]
name = "hold_ignored"
patch = "tests/faults/hold_ignored.patch"
fails = "bench"

[[fault]]
name = "push_compare"
patch = "tests/faults/push_compare.patch"
fails = "bench"

# Planted faults of the clock gate enables, each with one term of an enable dropped,
# which the project's gate assertions must catch (make check-gate-enables). The bench
# alone misses two of them, since a gate enable is invisible at the ports.
[[fault]]
name = "gate_angle_trailing"
patch = "tests/faults/gate_angle_trailing.patch"
command = "make check-gate-enables"
says = "GATE-ENABLES FAIL"

[[fault]]
name = "gate_ingest_reset"
patch = "tests/faults/gate_ingest_reset.patch"
command = "make check-gate-enables"
says = "GATE-ENABLES FAIL"

[[fault]]
name = "gate_mean_reset"
patch = "tests/faults/gate_mean_reset.patch"
command = "make check-gate-enables"
says = "GATE-ENABLES FAIL"

[[fault]]
name = "gate_ring_defaults"
patch = "tests/faults/gate_ring_defaults.patch"
command = "make check-gate-enables"
says = "GATE-ENABLES FAIL"
