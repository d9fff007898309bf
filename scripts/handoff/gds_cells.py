"""Hand-off GDS contents"""

import sys

import klayout.db as db


def main():
    if len(sys.argv) < 3:
        print("usage: gds_cells.py GDS TOP [CELL=COPIES ...]")
        return 2
    path, top_name = sys.argv[1], sys.argv[2]
    wanted = dict(item.split("=") for item in sys.argv[3:])
    print(f"gds cells: reading {path}")
    layout = db.Layout()
    layout.read(path)
    problems = []

    # Find the top cell
    tops = [cell.name for cell in layout.top_cells()]
    print(f"  {layout.cells()} cells, top cells {' '.join(tops)}")
    if tops != [top_name]:
        problems.append(f"top cell is {' '.join(tops) or 'missing'}, wanted {top_name}")
    top = layout.cell(top_name)

    # Count the placements of each cell that must be merged in
    for name, copies in wanted.items():
        cell = layout.cell(name)
        if cell is None:
            problems.append(f"no cell {name}")
            continue
        placed = sum(1 for instance in top.each_inst() if instance.cell_index == cell.cell_index()) if top else 0
        children = sum(1 for _ in cell.each_inst())
        print(f"  {name}: placed {placed} times in {top_name}, {children} instances and "
              f"{sum(cell.shapes(layer).size() for layer in layout.layer_indexes())} shapes of its own")
        if placed != int(copies):
            problems.append(f"{name} is placed {placed} times, not {copies}")
        if children == 0:
            problems.append(f"{name} holds no cells, so its layout was not merged")

    # Require the standard cells
    if top is not None and sum(1 for _ in top.each_inst()) == 0:
        problems.append(f"{top_name} holds no instances")
    for problem in problems:
        print(f"  {problem}")
    print(f"gds cells: {'FAIL' if problems else 'PASS'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
