# Settings that the three levels share: memories, power sources, modes, scan, crossings, port
# budgets of scan, allowed unread inputs and constant outputs, and the coverage exclusion. Each
# level's file names its own layout files.

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

[power]
# feed points of the chip's power bumps, printed by flow/scripts/bumps.tcl from the floorplan
# VDD: 15 bumps, 63 feed points
sources.VDD = [["M9", 32.656, 25.675], ["M9", 32.656, 31.675], ["M9", 32.656, 37.675], ["M9", 80.656, 25.675], ["M9", 80.656, 31.675], ["M9", 80.656, 37.675], ["M9", 128.656, 25.675], ["M9", 128.656, 31.675], ["M9", 128.656, 37.675], ["M9", 188.656, 25.675], ["M9", 188.656, 31.675], ["M9", 188.656, 37.675], ["M9", 176.656, 25.675], ["M9", 176.656, 31.675], ["M9", 176.656, 37.675], ["M9", 236.656, 25.675], ["M9", 236.656, 31.675], ["M9", 236.656, 37.675], ["M9", 224.656, 25.675], ["M9", 224.656, 31.675], ["M9", 224.656, 37.675], ["M9", 32.656, 75.675], ["M9", 32.656, 81.675], ["M9", 32.656, 87.675], ["M9", 80.656, 75.675], ["M9", 80.656, 81.675], ["M9", 80.656, 87.675], ["M9", 128.656, 75.675], ["M9", 128.656, 81.675], ["M9", 128.656, 87.675], ["M9", 188.656, 75.675], ["M9", 188.656, 81.675], ["M9", 188.656, 87.675], ["M9", 176.656, 75.675], ["M9", 176.656, 81.675], ["M9", 176.656, 87.675], ["M9", 236.656, 75.675], ["M9", 236.656, 81.675], ["M9", 236.656, 87.675], ["M9", 224.656, 75.675], ["M9", 224.656, 81.675], ["M9", 224.656, 87.675], ["M9", 32.656, 125.675], ["M9", 32.656, 131.675], ["M9", 32.656, 137.675], ["M9", 80.656, 125.675], ["M9", 80.656, 131.675], ["M9", 80.656, 137.675], ["M9", 128.656, 125.675], ["M9", 128.656, 131.675], ["M9", 128.656, 137.675], ["M9", 188.656, 125.675], ["M9", 188.656, 131.675], ["M9", 188.656, 137.675], ["M9", 176.656, 125.675], ["M9", 176.656, 131.675], ["M9", 176.656, 137.675], ["M9", 236.656, 125.675], ["M9", 236.656, 131.675], ["M9", 236.656, 137.675], ["M9", 224.656, 125.675], ["M9", 224.656, 131.675], ["M9", 224.656, 137.675]]
# VSS: 18 bumps, 72 feed points
sources.VSS = [["M9", 5.456, 25.675], ["M9", 5.456, 31.675], ["M9", 5.456, 37.675], ["M9", 53.456, 25.675], ["M9", 53.456, 31.675], ["M9", 53.456, 37.675], ["M9", 113.456, 25.675], ["M9", 113.456, 31.675], ["M9", 113.456, 37.675], ["M9", 101.456, 25.675], ["M9", 101.456, 31.675], ["M9", 101.456, 37.675], ["M9", 161.456, 25.675], ["M9", 161.456, 31.675], ["M9", 161.456, 37.675], ["M9", 149.456, 25.675], ["M9", 149.456, 31.675], ["M9", 149.456, 37.675], ["M9", 209.456, 25.675], ["M9", 209.456, 31.675], ["M9", 209.456, 37.675], ["M9", 257.456, 25.675], ["M9", 257.456, 31.675], ["M9", 257.456, 37.675], ["M9", 5.456, 75.675], ["M9", 5.456, 81.675], ["M9", 5.456, 87.675], ["M9", 53.456, 75.675], ["M9", 53.456, 81.675], ["M9", 53.456, 87.675], ["M9", 113.456, 75.675], ["M9", 113.456, 81.675], ["M9", 113.456, 87.675], ["M9", 101.456, 75.675], ["M9", 101.456, 81.675], ["M9", 101.456, 87.675], ["M9", 161.456, 75.675], ["M9", 161.456, 81.675], ["M9", 161.456, 87.675], ["M9", 149.456, 75.675], ["M9", 149.456, 81.675], ["M9", 149.456, 87.675], ["M9", 209.456, 75.675], ["M9", 209.456, 81.675], ["M9", 209.456, 87.675], ["M9", 257.456, 75.675], ["M9", 257.456, 81.675], ["M9", 257.456, 87.675], ["M9", 5.456, 125.675], ["M9", 5.456, 131.675], ["M9", 5.456, 137.675], ["M9", 53.456, 125.675], ["M9", 53.456, 131.675], ["M9", 53.456, 137.675], ["M9", 113.456, 125.675], ["M9", 113.456, 131.675], ["M9", 113.456, 137.675], ["M9", 101.456, 125.675], ["M9", 101.456, 131.675], ["M9", 101.456, 137.675], ["M9", 161.456, 125.675], ["M9", 161.456, 131.675], ["M9", 161.456, 137.675], ["M9", 149.456, 125.675], ["M9", 149.456, 131.675], ["M9", 149.456, 137.675], ["M9", 209.456, 125.675], ["M9", 209.456, 131.675], ["M9", 209.456, 137.675], ["M9", 257.456, 125.675], ["M9", 257.456, 131.675], ["M9", 257.456, 137.675]]

[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces every flip-flop by a scan flip-flop and stitches the chains after global placement; the RTL ties scan_out low"

[[crossing]]
scheme = "synchroniser"
from = ["u_host_fifo.wr_gray*", "u_host_fifo.rd_gray*", "u_host_fifo.wr_bin*", "u_host_fifo.rd_bin*"]
gated_by = ["u_host_fifo.core_alive*", "u_host_fifo.u_host_alive_sync.sync_stage2*", "u_host_link.u_core_link_sync.sync_stage2*"]
reason = "Gray pointers of the host FIFO, each bit into a two-flop synchroniser of the other clock; synthesis merges the top Gray bit with the binary counter's, so wr_bin and rd_bin carry it; the synchronisers are cleared by each side's own link state"

[[crossing]]
scheme = "synchroniser"
from = ["u_host_link.host_alive*", "u_host_link.host_link_up*", "u_host_fifo.core_link*"]
reason = "reset handshake flags, each into a two-flop synchroniser of the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_host_fifo.g_entry*.word*"]
reason = "FIFO words, read only behind the synchronised write pointer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_host_n"]
modes = ["func"]
reason = "raw reset pins, each into the reset synchroniser of its own clock"

# Shift mode only shifts the scan chains and is not searched for crossings, so the raw resets
# need no entry of their own there: an entry for it matches nothing and fails.

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.571]
output_ns = [0.0, 0.571]

[[allow]]
what = "unread_input"
names = ["host_data[42]", "host_data[43]", "host_data[44]", "host_data[45]", "host_data[46]", "host_data[47]",
         "host_data[54]", "host_data[55]", "host_data[56]", "host_data[57]", "host_data[58]", "host_data[59]"]
reason = "bits 47:42 and 59:54 of a host command word are reserved in every opcode"

[[allow]]
what = "unread_input"
names = ["iommu_rsp_perm[1]", "iommu_rsp_asid"]
reason = "only read permission is cached; an invalidation clears every way of its set, a superset that needs no address space"

[[allow]]
what = "constant_output"
names = ["m_axi_arlen", "m_axi_arsize", "m_axi_arburst", "m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]",
         "m_axi_araddr[3]", "m_axi_araddr[4]", "m_axi_araddr[5]"]
reason = "every read is one 64-byte aligned INCR burst of two 32-byte beats"

[[coverage.exclude]]
module = "fetch_engine"
text = ["default: plan_state <= PLAN_IDLE;"]
reason = "plan_state is only ever assigned PLAN_IDLE to PLAN_HELD (0 to 5), so codes 6 and 7 and the arm that returns them to idle are never reached"
