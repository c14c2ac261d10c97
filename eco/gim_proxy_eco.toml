# Release 1.1: the ordering table's functional ECO on release 1.0's routed
# block (eco/). The patched RTL and bench are copies under build/eco, which
# make eco-sources writes.
include = "signoff/gim_proxy.limits.toml"
name = "gim_proxy-eco"
design = "eco/design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/gim_proxy/functional_eco/1_2_yosys.v"
odb = "build/flow/results/asap7/gim_proxy/functional_eco/6_final.odb"
gds = "build/flow/results/asap7/gim_proxy/functional_eco/6_final.gds"

[frozen]
start = "build/flow/results/asap7/gim_proxy/base/6_final.odb"
keep = ["pins", "pin_order", "outline", "placement"]
reason = "the ECO changes the ordering table's logic and keeps release 1.0's pins, outline and the place of every cell outside it"

# the exact completion rate over the worst workload seeds
[[goal]]
figure = "bench_min_throughput_pct"
min = 100.0

# size of the ECO, recorded
[[goal]]
figure = "cells_added"

[[goal]]
figure = "cells_removed"

[[goal]]
figure = "cells_moved"

[[goal]]
figure = "nets_rerouted"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The divider phase pulse comes from the switch's clock controller beside the
# lclk pin, which launches it within 250 ps of the mean clock arrival; the
# divider count and the root clock gates' enables take it at the trunk's end
# (integration notes, section Clocks).
[[timing.port]]
name = ["div_sync"]
modes = ["func"]
input_ns = [0.0, 0.25]

# The tester holds the scan ports static in functional mode.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

# Scan shift: the tester drives and samples every port on lclk at 10 ns.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# The count registers take lclk at the trunk's end beside the root clock
# gates that they enable, ahead of the lclk root's matching cell and the
# trees; they sample div_sync about 260 ps before the registers' mean
# (runs/tree-trial).
[[timing.offset]]
name = ["u_clkgen/count*"]
reason = "divider count registers beside the root clock gates of hclk and qclk, clocked from the trunk ahead of the lclk registers by the trees' insertion"

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after synthesis"

[[coverage.exclude]]
module = "gim_mgt"
text = ["else if (sw_ready)"]
reason = "sw_ready is the segment table's ~lrst and this branch runs only out of lrst, so a loaded segment write is always taken in the next cycle"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to the next"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "the registers are 32-bit words, so the byte offset of the APB address is not decoded"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the link reset enters asynchronously and is released by a two-flop synchronizer in each clock domain"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func"]
reason = "the APB reset enters asynchronously and is released by a two-flop synchronizer on pclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_apb.ack"]
reason = "four-phase handshake between pclk and lclk, each edge through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_apb.limits_hold"]
reason = "the credit limits are held in pclk while the request is up, and lclk loads them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb.hold"]
reason = "the status words are held in lclk while the acknowledge is up, and pclk loads them on the synchronized acknowledge"

[[crossing]]
scheme = "other"
from = ["u_apb.*"]
to = ["scan_out"]
reason = "the last register of a scan chain drives its scan_out pin, which the tester reads only in shift, where every tree runs on lclk"
