# Floorplan of the whole design

import os

# The output FIFO's eight block RAMs go to sites at the right of the device,
# beside the framer and the LVDS pins. Left to itself the placer spread them
# along a whole row of block RAMs, and the fetch enable of the leftmost took
# 5 ns of routing (runs 7 and 8). The sites are ones that the placer chose
# itself in those runs, six in row Y22 and two in row Y46. Both grid sizes
# keep them. Eight sites in one row cleared the widened grid's lvds_sclk miss
# of run 15, but made router1 crawl through the merge store on most seeds
# (runs 17 and 18), and the fetch enable no longer reaches the block RAMs.
# nextpnr runs this script before placement, and flow/pnr.sh gives it the
# grid size of the netlist.
SITES = ["X118/Y22/EBR2", "X114/Y46/EBR0", "X109/Y46/EBR2", "X109/Y22/EBR2",
         "X107/Y22/EBR1", "X105/Y22/EBR0", "X100/Y22/EBR2", "X98/Y22/EBR1"]
GRIDS = (128, 136)

blocks = int(os.environ.get("DLRX_BLOCKS", "0"))
if blocks not in GRIDS:
    raise RuntimeError(f"floorplan: no floorplan for a grid of {blocks} blocks (DLRX_BLOCKS)")
print(f"floorplan: grid of {blocks} blocks")

PREFIX = "u_core.u_output_path.u_output_fifo.g_registered.u_ram.g_slice[{}].u_block"

# bind each block RAM to its site
for index, site in enumerate(SITES):
    name = PREFIX.format(index)
    if name not in ctx.cells:
        raise RuntimeError(f"floorplan: no cell {name}")
    ctx.cells[name].setAttr("BEL", site)
    print(f"floorplan: {name} at {site}")

# nextpnr-ecp5 0.11.1 routes the global buffers in the order in which it holds
# them, the reverse of promotion, and gives each the lowest free global network.
# It lets only networks 0 to 7 reach a pin other than a flip-flop, LUT RAM or
# I/O register clock, so the ninth clock with such a load, core_clk, the
# largest and always served last, was left unrouted (runs 1 to 9). Here the
# PLL input goes back to the pad, which reaches it on dedicated routing, so
# the oscillator's clock has flip-flop and I/O register loads alone. The
# buffers are alike, so each clock then moves with its buffer's site to the
# buffer served in its turn: those with other loads first, the oscillator's
# last, on a network above the eight.
CLOCK_PINS = {("TRELLIS_FF", "CLK"), ("TRELLIS_COMB", "WCK"), ("TRELLIS_RAMW", "WCK"),
              ("IOLOGIC", "CLK"), ("SIOLOGIC", "CLK")}
FABRIC_GLOBALS = 8


# The maps and lists of the Python binding iterate in a for statement only
def cell_names(context):
    names = []
    for key in context.cells:
        names.append(key.first if hasattr(key, "first") else key)
    return names


def users(net):
    found = []
    for user in net.users:
        found.append((str(user.cell.name), str(user.cell.type), str(user.port)))
    return found


buffers = [name for name in cell_names(ctx) if str(ctx.cells[name].type) == "DCCA"]
clocks = []
for name in buffers:
    cell = ctx.cells[name]
    source = cell.ports["CLKI"].net
    clock = cell.ports["CLKO"].net
    if source is None or clock is None or cell.bel is None:
        raise RuntimeError(f"floorplan: global buffer {name} is not connected or placed")

    # feed each PLL from the buffer's input
    for user_cell, user_type, user_port in users(clock):
        if (user_type, user_port) == ("EHXPLLL", "CLKI"):
            ctx.disconnectPort(user_cell, user_port)
            ctx.connectPort(str(source.name), user_cell, user_port)
            print(f"floorplan: {user_cell}.{user_port} from {source.name}, ahead of {name}")

    fabric = any((kind, port) not in CLOCK_PINS for _, kind, port in users(clock))
    clocks.append((fabric, str(source.name), str(clock.name), cell.bel))

fabric = [clock for clock in clocks if clock[0]]
if len(fabric) > FABRIC_GLOBALS:
    raise RuntimeError(f"floorplan: {len(fabric)} clocks need one of {FABRIC_GLOBALS} global networks")

# reconnect and place the buffers in the order that the global router serves them
ordered = fabric + [clock for clock in clocks if not clock[0]]
for name in buffers:
    ctx.disconnectPort(name, "CLKI")
    ctx.disconnectPort(name, "CLKO")
    ctx.unbindBel(ctx.cells[name].bel)
for name, (to_fabric, source, clock, bel) in zip(buffers, ordered):
    ctx.connectPort(source, name, "CLKI")
    ctx.connectPort(clock, name, "CLKO")
    ctx.bindBel(bel, ctx.cells[name], STRENGTH_LOCKED)
    loads = "other loads" if to_fabric else "flip-flop and I/O register loads only"
    print(f"floorplan: {clock} through {name} at {bel}, {loads}")
