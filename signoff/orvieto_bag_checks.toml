include = "signoff/orvieto_bag.limits.toml"
name = "orvieto_bag"
design = "design.json"
patience = 2

[files]
synth = "build/flow/results/ihp-sg13g2/orvieto_bag/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/orvieto_bag/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/orvieto_bag/base/6_final.gds"

# BENCHES
# The shift-mode parts of runs regs and tapcollide run the functional logic on scan_clk with scan_en high.
# That holds for the RTL only: in the netlists with scan the flops then shift, so gatesim would judge the
# chains against the RTL. They run here, on the RTL, for bench, coverage and mutants; the chains of the
# final netlist are flushed by the project's scan shift simulation (make sim-scan).
[[extra_bench]]
top = "orvieto_bag_tb"
files = ["tb/bag_model_pkg.sv", "tb/orvieto_bag_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=tapcollide +seed=11 +shift", "+test=regs +seed=12 +shift"]

# The start of a run (interface specification, "Tuner stream"): restarts 0 to 10 idle apb cycles after a
# stop, with the tuner quiet from the restart or sending throughout, and twelve starts on a stream of
# random tag order sent across the write that sets RUN. The design check allows the main bench twelve
# runs, so these two run here.
[[extra_bench]]
top = "orvieto_bag_tb"
files = ["tb/bag_model_pkg.sv", "tb/orvieto_bag_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=restart +seed=13", "+test=startorder +seed=14"]

# The restart bench clears RUN in mid-stream on every output branch and compares each new run from its
# first sample with the datapath case, so the idle frames before frame 0 must leave no trace of the last run.
[[extra_bench]]
top = "orvieto_bag_restart_tb"
files = ["tb/bag_model_pkg.sv", "tb/restart_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+seed=1", "+seed=2"]

# DECKS
# Over 10,000 cells the kit's extra rule decks are left out, as at a release: on this die they ran for
# over 2 h 25 min without finishing. The front-end, back-end and well parts run.
[decks]
extra_rules = false

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow; the RTL has the scan ports with scan_out tied low"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_tuner_if.wptr_gray", "u_ebuf_rd.rptr_gray", "u_ebuf_rd.rbin[6]"]
stages = 3
reason = "per-slice Gray pointers of the elastic buffer, one bit changes per step; synthesis merges a Gray read MSB with the equal binary MSB (rbin[6])"

[[crossing]]
scheme = "synchroniser"
from = ["u_tuner_if.ovf"]
stages = 3
reason = "sticky overflow flags, read in the core as levels"

[[crossing]]
scheme = "synchroniser"
from = ["u_regbank.ovf_clr_req", "u_tuner_if.ovf_clr_ack", "u_apb_bridge.req", "u_regbank.ack"]
stages = 3
reason = "four-phase request and acknowledge levels of the overflow clear and of the APB bridge"

[[crossing]]
scheme = "synchroniser"
from = ["u_ebuf_rd.run_sent", "u_tuner_if.active"]
stages = 3
reason = "run state of the core to the adc domain and the adc domain's activity back, levels; a set of RUN waits until the activity seen in the core has fallen"

[[crossing]]
scheme = "synchroniser"
from = ["test_trig_core", "test_trig_adc", "test_trig_apb"]
stages = 2
reason = "capture triggers are asynchronous outside pins, synchronized on the free-running clock of each clock_ctrl"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.req_write", "u_apb_bridge.req_addr", "u_apb_bridge.req_wdata"]
reason = "held while the APB request is high; the core takes them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regbank.rdata", "u_regbank.err"]
reason = "held while the acknowledge is high; the bridge takes them only after the synchronized acknowledge"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "adc_rst_n", "apb_rst_n"]
modes = ["shift", "capture"]
reason = "test_mode bypasses every reset_sync, so the tester drives each domain's reset directly; shift holds them inactive by case analysis"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "adc_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "asynchronous reset ports, each sampled by a two-flop reset_sync in every domain that observes it"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable"]
reason = "registers are 32-bit words, so the byte-offset address bits are not decoded, and the bridge takes a transfer in its first cycle with psel, so penable is not read (Orvieto-BAG interface specification, Ports)"

[timing]
max_slew_ns = 1.0
