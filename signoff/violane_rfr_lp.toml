include = ["signoff/violane_rfr_lp.limits.toml", "signoff/violane_rfr_lp.power.toml"]
design = "design.json"

[files]
synth = "build/synth/violane_rfr.v"
def = "build/violane_rfr/final.def"
gds = "build/violane_rfr/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x128"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["loss_data[14]", "loss_data[15]", "loss_data[16]", "loss_data[17]", "loss_data[18]", "loss_data[19]",
         "loss_data[20]", "loss_data[21]", "loss_data[22]", "loss_data[23]", "loss_data[24]", "loss_data[25]",
         "loss_data[26]", "loss_data[27]", "loss_data[28]", "loss_data[29]", "loss_data[30]", "loss_data[31]",
         "ack_data[14]", "ack_data[15]", "ack_data[16]", "ack_data[17]", "ack_data[18]", "ack_data[19]",
         "ack_data[20]", "ack_data[21]", "ack_data[22]", "ack_data[23]", "ack_data[24]", "ack_data[25]",
         "ack_data[26]", "ack_data[27]", "ack_data[28]", "ack_data[29]", "ack_data[30]", "ack_data[31]"]
reason = "reserved bits [31:14] of the loss and ack event format"

[[allow]]
what = "unread_input"
names = ["snd_data[0]", "snd_data[1]", "snd_data[2]", "snd_data[3]", "snd_data[4]", "snd_data[5]",
         "snd_data[6]", "snd_data[7]", "snd_data[8]", "snd_data[9]", "snd_data[10]"]
reason = "the link field of a send beat is ignored, since the send unit writes the link itself"

[[allow]]
what = "unread_input"
names = ["apb_penable", "apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are whole words, and the access phase follows from apb_psel and apb_pready"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous reset inputs, each synchronized in its own domain by rfr_reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.request", "u_csr.acknowledge", "u_ctrl.u_init.init_done"]
reason = "request and acknowledge of the register handshake, and the core ready flag, each through rfr_sync"

[[crossing]]
scheme = "qualified"
from = ["u_csr.hold_index", "u_csr.hold_write", "u_csr.hold_wdata", "u_csr.core_rdata"]
reason = "held address, direction and data, loaded only while the synchronized request or acknowledge allows"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched into 16 chains after global placement"

# POWER
# Feed points on M9, 50 um apart for each rail, come from the power grid
# script in an included file.
[power]
mode = "func"

# GOALS
[[goal]]
figure = "bench_forgotten_ranges"   # acknowledged ranges not kept, reordering workload with more rows holding gaps than side entries
max = 0.0

[[goal]]
figure = "bench_stab_cmd_wait_max"  # most wait states of a STAB_CMD access, lookups in every cycle meanwhile
max = 6.0

[[goal]]
figure = "power_mw"                 # function power of the workload at TT, 7 mW under release 2.1's 132.1 mW
max = 125.0

# MUTANTS
# Three drawn mutants survive within the bars. The configuration has no key for a single
# mutant, so their reasons stand here. The proofs of 32 and 108 keep the numbers that the
# draw gave them on the 900 MHz sources (29 and 107).
# - survivor 31, rtl/rfr_reclaim.sv:130, bit 0 of the search offset inverted in the reclaim
#   request choice's condition only: a request can then go to the neighbour of the job that
#   asked. It is a real fault, which the bench caught at 900 MHz and lets through at 1 GHz, where
#   its stimulus reaches the core in other cycles. The probe's reclaim request check catches it
#   in the workload run (make bench-probe-mutants, with the patch in tests/cases/probe).
# - survivor 32, rtl/rfr_walker.sv:89, '!return_retry' stuck at 1 in entry_load: proved equivalent by
#   k-induction (make proof-mutant29, model/walker_mutant29.sv). The original and the mutant run
#   side by side from one reset with equal power-up contents, and every output is equal in every
#   cycle. The proof assumes of the crossbar only that a grant comes with request_valid, that a
#   return or retry answers the walker's own granted hop, and that return_retry comes with
#   return_valid. Hop latency, kills, takes, pops and data are left free. A hop is asked for only
#   with the tail entry free, so the tail loaded on a retry stays invalid until a push reloads it.
#   make proof-mutant29-bad shows the same proof failing on a walker that loads the tail on retries.
# - survivor 108, rtl/rfr_pmap.sv:85, acc_write stuck at 0 in read_macro: proved equivalent by k-induction
#   (make proof-mutant107, model/pmap_mutant107.sv). The event pipeline with the original and with
#   the mutant packet map run side by side from one reset on the same free inputs, and every
#   output is equal in every cycle, job_entry whenever job_valid is up. The select is loaded alike
#   for every access that feeds a valid event other than a record, and nothing reads p2's entry
#   without p2.valid. The memories and slot-state flops, which the mutant does not touch, are cut
#   out: their outputs are free and equal in both copies, and their inputs are asserted equal. The
#   proof assumes of the rest only that the reclaim block reads job_entry when job_valid is up.
#   make proof-mutant107-bad shows the same proof failing on a map that loads the select on writes.

# FAULTS
# Each patch is a mutant that the draw once left alive, and each is caught by a directed case.
[[fault]]
patch = "tests/cases/mutants/bank_write_reserve.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/mutants/bank_reclaim_next_slot.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/mutants/open_keeps_queued_advance.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/mutants/reclaim_check_order.patch"
fails = "bench"
