include = "signoff/chickadee.limits.toml"
design = "build/eco/design.json"
patience = 4

# Revision 2 is the base's routed database with the rank register made from
# spare cells (variant "rev"). Its reference for equivalence is the patched
# RTL synthesised on its own (make eco-synth).
[files]
synth = "build/eco/flow/results/ihp-sg13g2/chickadee/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/chickadee/rev/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/chickadee/rev/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after global placement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, released through cfp_reset_sync in each domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.fetch_req_q", "u_regs.fetch_ack_q", "u_regs.status_req_q", "u_regs.status_ack_q"]
reason = "four-phase request and acknowledge of the rank fetch (core_clk to cfg_clk and back) and of the STATUS read (cfg_clk to core_clk and back), each into a two-stage cfp_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regs.fetch_hold_q"]
to = ["u_regs.fetch_rank"]
reason = "the rank held in cfg_clk while the fetch request stands; core_clk loads it only on the synchronised acknowledge (fetch_take)"

# The rank of the last line crosses inside the holding word, as bits 30:29.
[[crossing]]
scheme = "qualified"
from = ["u_regs.status_hold_q"]
to = ["u_regs.cfg_rdata"]
reason = "STATUS held in core_clk while the read request stands; cfg_clk loads the read data one cycle after the synchronised acknowledge (take_q)"

# METAL-ONLY ECO
[frozen]
start = "build/flow/results/ihp-sg13g2/chickadee/eco/6_final.odb"
keep = ["ports", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
except = ["spare_*_ff0", "spare_*_ff1"]
reason = "metal-only revision: spare cells are connected and only the changed nets are routed, so the cells, the grid's layers and the pins stay as in the base; the two spare flip-flops that hold line_rank become clock-tree sinks on a leaf of core_clk"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"

# The committed abstract and timing models are revision 2's, built by make
# signoff from this database.
[[rebuilt]]
committed = "views/chickadee.lef"
built = "build/views-rev/chickadee.lef"

[[rebuilt]]
committed = "views/chickadee_*.lib"
built = "build/views-rev/chickadee_*.lib"
