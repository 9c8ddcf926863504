"""Top-level GDS with the channels merged, for the hand-off"""

import argparse
import hashlib
import shutil
import sys

import klayout.db as db


def read(path):
    layout = db.Layout()
    layout.read(path)
    return layout


# Shapes and placements are compared as sets. ORFS's merge into the top
# streams the standard cells twice, so the top's copies of them (and of ten
# other small cells) hold every shape twice over the same geometry.
def cell_digest(layout, cell):
    digest = hashlib.sha256()
    for layer in sorted(layout.layer_indexes(), key=lambda index: str(layout.get_info(index))):
        shapes = sorted({str(shape) for shape in cell.shapes(layer).each()})
        if shapes:
            digest.update(str(layout.get_info(layer)).encode())
            digest.update("\n".join(shapes).encode())
    children = sorted({f"{layout.cell(instance.cell_index).name} {instance.dcplx_trans} "
                       f"{instance.na} {instance.nb} {instance.a} {instance.b}"
                       for instance in cell.each_inst()})
    digest.update("\n".join(children).encode())
    return digest.hexdigest()


def tree_digests(layout, name):
    top = layout.cell(name)
    if top is None:
        return None
    found = {}
    for index in [top.cell_index()] + list(top.called_cells()):
        cell = layout.cell(index)
        found[cell.name] = cell_digest(layout, cell)
    return found


def empty(layout, name):
    cell = layout.cell(name)
    if cell is None:
        return True
    shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
    return shapes == 0 and cell.child_cells() == 0


def placements(layout, top_name, name):
    target = layout.cell(name)
    if target is None:
        return 0
    return sum(1 for instance in layout.cell(top_name).each_inst()
               if instance.cell_index == target.cell_index())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--top-name", default="mcc_top")
    parser.add_argument("--channel", required=True)
    parser.add_argument("--channel-name", default="mcc_channel")
    parser.add_argument("--copies", type=int, default=4)
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    channel = read(options.channel)
    wanted = tree_digests(channel, options.channel_name)
    if wanted is None:
        sys.exit(f"FAIL handoff gds: {options.channel} holds no cell {options.channel_name}")

    top = read(options.top)
    if top.cell(options.top_name) is None:
        sys.exit(f"FAIL handoff gds: {options.top} holds no cell {options.top_name}")
    copies = placements(top, options.top_name, options.channel_name)
    if copies != options.copies:
        sys.exit(f"FAIL handoff gds: {options.top_name} places {copies} {options.channel_name}, "
                 f"expected {options.copies}")

    # ORFS merges the channel's GDS into the top when ADDITIONAL_GDS names it.
    # A top streamed without it holds an empty channel cell, which is filled
    # here. A channel cell with other contents fails below.
    if empty(top, options.channel_name):
        load = db.LoadLayoutOptions()
        load.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
        top.read(options.channel, load)
        top.write(options.output)
        action = f"merged {options.channel} into {options.top}"
        top = read(options.output)
    else:
        shutil.copyfile(options.top, options.output)
        action = f"{options.top} holds the channel already, copied"

    tops = [cell.name for cell in top.top_cells()]
    if tops != [options.top_name]:
        sys.exit(f"FAIL handoff gds: {options.output} has the top cells {' '.join(tops)}")

    found = tree_digests(top, options.channel_name)
    differing = sorted(name for name in wanted if found.get(name) != wanted[name])
    if differing:
        sys.exit(f"FAIL handoff gds: {len(differing)} of {len(wanted)} cells under "
                 f"{options.channel_name} differ from {options.channel}: {' '.join(differing[:5])}")
    print(f"handoff gds: {action}; {options.channel_name} and its {len(wanted) - 1} cells "
          f"match {options.channel} shape for shape, placed {copies} times")


if __name__ == "__main__":
    main()
