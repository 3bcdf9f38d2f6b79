include = "signoff/skiathos_ssa.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/results/1_synth.v"
odb = "build/flow/results/final.odb"
gds = "build/flow/results/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

# Ports that no register reads
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are word aligned, and the widest writable field (the stripe length) ends at bit 20"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.meta", "u_core_reset.released"]
modes = ["func"]
reason = "asserted asynchronously, released through the core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["apb_presetn"]
to = ["u_apb_reset.meta", "u_apb_reset.released"]
modes = ["func"]
reason = "asserted asynchronously, released through the APB reset synchronizer"

# Reset state of the far side
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.apb_reset_hold", "u_regs.core_reset_hold"]
reason = "level held until the far side answers, two-flop synchronizer that is never reset"

# Toggle handshakes
# Each toggle's synchronizer is cleared while either side is in reset, so both toggles restart together.
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.read_request", "u_regs.read_ack", "u_regs.pull_request", "u_regs.pull_ack"]
gated_by = ["u_regs.core_reset_hold", "u_regs.u_apb_reset_seen.q", "u_regs.apb_reset_hold", "u_regs.u_core_reset_seen.q"]
reason = "request and acknowledge toggles, two-flop synchronizers"

# Data held stable across a handshake
[[crossing]]
scheme = "qualified"
from = ["u_regs.read_index"]
to = ["u_regs.read_hold"]
reason = "counter index, held by the APB side from the read request toggle until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_hold"]
to = ["u_regs.apb_prdata"]
reason = "counter value, held by the core side from its acknowledge toggle until the next request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.pull_hold"]
to = ["u_regs.cfg"]
reason = "configuration copy, held by the APB side from its acknowledge toggle until the core takes it"
