# Talsi-RCU sign-off settings shared by the release and its ECOs

[[macro]]
name = "fakeram_256x128"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# scan chains, lockup latch and scan ports are stitched after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and the eight chains are stitched by location after global placement"

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "the DLLx1 lockup latch that closes the chain holding the service-domain flops"

[[crossing]]
scheme = "reset"
from = ["rst_n", "svc_rst_n"]
reason = "asynchronous resets from outside, each taken through a two-flop synchroniser of its own domain"

# activity for power and drop: the sustained conversion window of the workload run
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# register accesses to the core domain: four-phase handshake levels
[[crossing]]
scheme = "synchroniser"
from = ["crossing.acknowledge", "crossing.busy", "crossing.request"]
reason = "request, acknowledge and busy levels of the four-phase handshake, each through a two-flop rcu_sync"

[[crossing]]
scheme = "reset"
from = ["core_reset_sync.reset_sync.data_out"]
reason = "the core domain's synchronised reset, read by the service domain through a two-flop rcu_sync for STATUS bit 0 alone"

# payload held stable while the handshake is in flight
[[crossing]]
scheme = "qualified"
from = ["crossing.holding_write", "crossing.holding_wdata", "crossing.holding_staging", "crossing.holding_address"]
to = ["crossing.access_write", "crossing.access_wdata", "crossing.access_staging", "crossing.access_address"]
reason = "written by the service domain when an access starts and held until it is acknowledged; the core loads it when the synchronised request arrives"

[[crossing]]
scheme = "qualified"
from = ["crossing.cross_response"]
to = ["regport.g_data[*].word", "regport.reg_rdata"]
reason = "read data held by the core domain until the request falls; the service domain loads it when the synchronised acknowledge arrives"

# registers whose next state is constant, which synthesis removes
[[retimed]]
registers = ["bcd_convert.g_lane[0].block_generate_q[2][0]", "estimate.entry_low_product[30]"]
reason = "synthesis leaves no flop of either name: entry_low_product[30] loads 1 for every one of the 32 values of entry[4:0] (enumerated from its expression), and lane 0's block carry of block 0 at scale 2 is removed while lane 1's namesake is kept; the check found no partner for these two and every difference it saw came through them"
