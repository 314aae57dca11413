# ============================================================================
# stream_gds.py : DEF to GDS with the kit's cell layouts
# ============================================================================

import argparse
import re
import struct
import sys
import time

import klayout.db as db


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path) as lef:
            for line in lef:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    names.add(match.group(1))
    return names


# The library and every structure carry two dates, which the writer takes
# from the clock. They are set to one given time, so that the same layout
# gives the same bytes.
def set_dates(path, epoch):
    stamp = time.gmtime(epoch)
    fields = (stamp.tm_year, stamp.tm_mon, stamp.tm_mday,
              stamp.tm_hour, stamp.tm_min, stamp.tm_sec) * 2
    payload = struct.pack(">12h", *fields)
    data = bytearray(open(path, "rb").read())
    offset = 0
    stamped = 0
    while offset + 4 <= len(data):
        length, record, datatype = struct.unpack_from(">HBB", data, offset)
        if length < 4:
            break
        if record in (0x01, 0x05) and datatype == 0x02 and length == 28:
            data[offset + 4:offset + 28] = payload
            stamped += 1
        if record == 0x04:
            break
        offset += length
    if stamped == 0:
        sys.exit(f"stream_gds: no date records found in {path}")
    open(path, "wb").write(data)
    return stamped


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lyt", required=True, help="technology file with the layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--black-box", nargs="*", default=[],
                        help="patterns of cells that have no layout")
    parser.add_argument("--date", required=True,
                        help="seconds since 1970 (UTC) for the library and structure dates")
    args = parser.parse_args()
    if not args.date.isdigit():
        sys.exit(f"stream_gds: --date must be seconds since 1970, not '{args.date}'")

    # The technology's own LEF list counts from the DEF's folder, so the LEF
    # files are given with full paths instead.
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"stream_gds: no cell {args.top} in {args.def_file}")

    # Cells made from LEF abstracts are emptied, and the kit's layouts then
    # fill them by name. Via cells from the DEF stay as they are.
    abstracts = lef_macros(args.lef[1:])
    for cell in layout.each_cell():
        if cell.name in abstracts:
            cell.clear()

    for path in args.gds:
        layout.read(path)

    black_boxes = [re.compile(pattern) for pattern in args.black_box]
    used = set()
    for index in top.each_child_cell():
        used.add(layout.cell(index).name)

    missing = []
    empty_boxes = []
    for name in sorted(used & abstracts):
        cell = layout.cell(name)
        if not cell.is_empty():
            continue
        if any(pattern.fullmatch(name) for pattern in black_boxes):
            empty_boxes.append(name)
        else:
            missing.append(name)
    if missing:
        sys.exit("stream_gds: no layout for " + ", ".join(missing))

    # Keep only the design's tree, under the top cell's own name
    output = db.Layout()
    output.dbu = layout.dbu
    output_top = output.create_cell(args.top)
    output_top.copy_tree(top)
    output.write(args.out)
    stamped = set_dates(args.out, int(args.date))

    print(f"stream_gds: {args.out}: {len(used)} cell masters, "
          f"black boxes {', '.join(empty_boxes) if empty_boxes else 'none'}, "
          f"{stamped} date records set to {time.strftime('%Y-%m-%d %H:%M:%S', time.gmtime(int(args.date)))} UTC")


if __name__ == "__main__":
    main()
