include = "signoff/chickadee.limits.toml"
design = "design.json"
patience = 4

# The signed-off database is the ECO stage's (variant "eco"); make signoff
# extracts the flow's own routed database with -D variant=base first, since
# the ECO stage times that database on sign-off's extraction.
[vars]
variant = "eco"

[files]
synth = "build/flow/results/ihp-sg13g2/chickadee/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/chickadee/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/chickadee/$variant/6_final.gds"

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
reason = "the rank loaded in cfg_clk once per fetch request, by a load that is the AND of the synchronised request and an armed flag, both cleared to 0 by the cfg reset, so that the reset never raises it and the word is held through it; a request still high at the first cfg_clk edge after the cfg side leaves reset is answered again; core_clk loads it only on the synchronised acknowledge (fetch_take)"

[[crossing]]
scheme = "qualified"
from = ["u_regs.status_hold_q"]
to = ["u_regs.cfg_rdata"]
reason = "STATUS loaded in core_clk once per read request, by a load that is the AND of the synchronised request and an armed flag, both cleared to 0 by the core reset, so that the reset never raises it and the word is held through it; a request still high at the first core_clk edge after the core leaves reset is answered again, at most three core_clk cycles after the cfg side drops it; cfg_clk loads the read data one cycle after that drop (take_q)"

# Changes that the design's bench does not catch, each answered by an own RTL
# bench (Makefile, OWN RTL BENCHES).
[[fault]]
name = "divider_remainder_bit31"
patch = "tests/cases/divider_remainder_bit31/cfp_divider.patch"
command = "make divider"
says = "DIVIDER FAIL"

[[fault]]
name = "fetch_start_lost_reset"
patch = "tests/cases/fetch_start_lost_reset/cfp_seq.patch"
command = "make reset-fetch"
says = "RESET_FETCH FAIL"

# The committed abstract and timing models against the ones make signoff
# builds from this database before the whole run.
[[rebuilt]]
committed = "views/chickadee.lef"
built = "build/views/chickadee.lef"

[[rebuilt]]
committed = "views/chickadee_*.lib"
built = "build/views/chickadee_*.lib"

# RELEASE 1.4 TARGETS
[[goal]]
figure = "power_mw"
max = 40.0                     # workload power with clock gating

[[goal]]
figure = "clock_power_mw"
max = 11.0                     # clock network on the workload
