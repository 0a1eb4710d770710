[[mode]]
name = "func"
sdc = ["constraints/funchal_tre_func.sdc"]
vars = { PORT_BUDGETS = "$variant", CLOCK_PERIOD_PS = "$clock_period_ps" }

[[mode]]
name = "shift"
sdc = ["constraints/funchal_tre_shift.sdc"]
vars = { PORT_BUDGETS = "$variant", CLOCK_PERIOD_PS = "$clock_period_ps" }

# scan ports keep their shift budget in functional mode too, where case analysis holds scan_en low
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.sv"]

# the kit's model of the register file has other pins than its LEF
[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous resets, each released through the two-flop reset synchronizer of its own clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request_phase"]
reason = "request phase of the two-phase handshake, into the core clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.acknowledge_phase"]
reason = "acknowledge phase of the two-phase handshake, back into the APB clock"

[[crossing]]
scheme = "synchroniser"
from = ["core_ready"]
reason = "core ready level for STATUS bit 0 and for ending an APB access that the core reset abandoned"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_write", "u_apb.request_address", "u_apb.request_wdata"]
reason = "request words, loaded only when the request phase changes and held until the acknowledge phase has followed it, and read only after the request phase is synchronized"

[[crossing]]
scheme = "qualified"
from = ["u_registers.response_phase", "u_registers.response_rdata", "u_registers.response_error"]
reason = "response words, loaded only when the core answers a request, never by a reset, and held until the next request phase changes; read only after the acknowledge phase is synchronized"

# apb inputs that carry nothing for this slave
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable"]
reason = "registers are 32-bit words, so byte address bits [1:0] are ignored as the interface specification states; the slave starts an access on apb_psel in its setup cycle and holds pready low until it answers, so apb_penable adds no information"
