include = ["signoff/violane_rfr_eco1.limits.toml", "signoff/violane_rfr.power.toml", "signoff/violane_rfr_eco1.except.toml"]
design = "build/eco1/design.json"

# Release 1.1 is the stream-table ECO on the routed database of release 1.0.
[files]
synth = "build/eco1/synth/violane_rfr.v"
def = "build/eco1/layout/final.def"
gds = "build/eco1/layout/final.gds"

[frozen]
start = "build/violane_rfr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "release 1.1 changes only the stream table's logic, so the boundary and every cell that the patch leaves are kept; the except list (generated) names the start cells that the patch replaces: gates left dead once their loads moved to the new logic, and the two registers that 1.1 widens"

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

# GOALS OF RELEASE 1.1
[[goal]]
figure = "bench_forgotten_ranges"   # acknowledged ranges not kept, reordering workload with more rows holding gaps than side entries
max = 0.0

[[goal]]
figure = "bench_stab_cmd_wait_max"  # most wait states of a STAB_CMD access, lookups in every cycle meanwhile
max = 6.0

# FAULTS
# The planted faults of release 1.0, rewritten for the patched copy.
# Sign-off plants each in its own copy of the project, where the build
# command patches the copy's sources of release 1.1.
[[fault]]
name = "bank_write_reserve"
build = "make eco1-plant FAULT=bank_write_reserve"
fails = "bench"

[[fault]]
name = "bank_reclaim_next_slot"
build = "make eco1-plant FAULT=bank_reclaim_next_slot"
fails = "bench"

[[fault]]
name = "open_keeps_queued_advance"
build = "make eco1-plant FAULT=open_keeps_queued_advance"
fails = "bench"

[[fault]]
name = "reclaim_check_order"
build = "make eco1-plant FAULT=reclaim_check_order"
fails = "bench"
