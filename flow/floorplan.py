# Floorplan of the whole design

# The output FIFO's eight block RAMs go to sites at the right of the device,
# beside the framer and the LVDS pins. Left to itself the placer spread them
# along a whole row of block RAMs, and the fetch enable of the leftmost took
# 5 ns of routing (runs 7 and 8). The sites are ones that the placer chose
# itself in those runs. nextpnr runs this script before placement.
SITES = [
    "X118/Y22/EBR2",
    "X114/Y46/EBR0",
    "X109/Y46/EBR2",
    "X109/Y22/EBR2",
    "X107/Y22/EBR1",
    "X105/Y22/EBR0",
    "X100/Y22/EBR2",
    "X98/Y22/EBR1",
]

PREFIX = "u_core.u_output_path.u_output_fifo.g_registered.u_ram.g_slice[{}].u_block"

# bind each block RAM to its site
for index, site in enumerate(SITES):
    name = PREFIX.format(index)
    if name not in ctx.cells:
        raise RuntimeError(f"floorplan: no cell {name}")
    ctx.cells[name].setAttr("BEL", site)
    print(f"floorplan: {name} at {site}")
