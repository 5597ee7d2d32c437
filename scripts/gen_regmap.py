#!/usr/bin/env python3
# ============================================================================
# gen_regmap.py : register map data file for the bench
# ============================================================================
#
# Reads the two tables of the Yambol-DFI Interface Specification, section
# 8 Register Map (8.1 Subchannel Segment and 8.2 Top), and writes one record per
# register for $readmemh, so that the bench's expectations are the
# document's.
#
# Record, 256 bits (64 hex digits), most significant first:
#   [255:128] register name, ASCII, right-aligned, zero-padded (16 chars)
#   [127:120] block: 1 top (target 0), 2 subchannel segment (targets 1 to 4)
#   [119:112] register address
#   [111:104] access: 1 RO, 2 RW, 3 W1C, 4 W/R (UPDATE)
#   [103:96]  number of fields
#   [95:64]   mask of the listed field bits
#   [63:32]   reset value
#   [31:0]    0
# Each field of a register follows as a record of its own, after all
# registers:
#   [255:128] field name, the first word of its description (upper case),
#             or the register's name when the field has none
#   [127:120] 3
#   [119:112] register address
#   [111:104] block of the register
#   [103:96]  index (c of '[c]', l of '[3l+2:3l]'), 0xFF when none
#   [95:64]   mask of the field's bits
#   [63:0]    0
# A record of all zeros ends the list.
#
# Every row must parse completely; anything the script does not understand
# stops it with the row's text, so a changed table cannot pass unnoticed.
#
# Usage: scripts/gen_regmap.py [--doc FILE] [--out FILE] [--check]
# --check compares the existing output with a fresh one and fails if stale.

import argparse
import os
import re
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
DEFAULT_DOC = os.path.join(ROOT, "doc", "interface.rst")
DEFAULT_OUT = os.path.join(ROOT, "tests", "cases", "regmap.hex")

BLOCKS = [("Top", 1), ("Subchannel Segment", 2)]
ACCESS = {"RO": 1, "RW": 2, "W1C": 3, "W/R": 4}
COLUMNS = ["Addr", "Name", "Fields", "Access", "Reset"]
NAME_CHARS = 16


class TableError(Exception):
    pass


def fail(where, text, why):
    raise TableError(f"{where}: cannot parse {text!r}: {why}")


# ----------------------------------------------------------------------------
# reStructuredText
# ----------------------------------------------------------------------------
def heading(line):
    """Section title without its number"""
    return re.sub(r"^[0-9.]+ ", "", line.strip())


def section_lines(lines, title, parent):
    """Lines of subsection 'title' (underlined with '-') inside the section
    'parent' (underlined with '=')."""
    def underlined(i, char):
        return (i + 1 < len(lines) and lines[i + 1].strip()
                and set(lines[i + 1].strip()) == {char}
                and len(lines[i + 1].strip()) >= len(lines[i].strip()) > 0)

    start = None
    for i, line in enumerate(lines):
        if heading(line) == parent and underlined(i, "="):
            start = i + 2
            break
    if start is None:
        raise TableError(f"no section {parent!r}")
    end = len(lines)
    for i in range(start, len(lines)):
        if underlined(i, "="):
            end = i
            break
    for i in range(start, end):
        if heading(lines[i]) == title and underlined(i, "-"):
            sub_end = end
            for j in range(i + 2, end):
                if underlined(j, "-"):
                    sub_end = j
                    break
            return lines[i + 2:sub_end], i + 3
    raise TableError(f"no subsection {title!r} in section {parent!r}")


def list_table(lines, first_line, where):
    """Rows of the first list-table in 'lines', each a list of cell texts
    and the document line of the row."""
    i = 0
    while i < len(lines) and not lines[i].strip().startswith(".. list-table::"):
        i += 1
    if i == len(lines):
        raise TableError(f"{where}: no list-table")
    header_rows = 0
    i += 1
    while i < len(lines) and (lines[i].strip().startswith(":") or not lines[i].strip()):
        match = re.match(r"\s*:header-rows:\s*(\d+)", lines[i])
        if match:
            header_rows = int(match.group(1))
        i += 1
    rows = []
    row = None
    cell_indent = None
    while i < len(lines):
        line = lines[i]
        if not line.strip():
            i += 1
            # a blank line followed by text at the margin ends the table
            if i < len(lines) and lines[i].strip() and not lines[i].startswith(" "):
                break
            continue
        if not line.startswith(" "):
            break
        row_match = re.match(r"(\s*)\* - (.*)$", line)
        cell_match = re.match(r"(\s*)- (.*)$", line)
        if row_match:
            row = {"cells": [row_match.group(2).strip()], "line": first_line + i}
            rows.append(row)
            cell_indent = len(row_match.group(1)) + 2
        elif cell_match and row is not None and len(cell_match.group(1)) == cell_indent:
            row["cells"].append(cell_match.group(2).strip())
        elif row is not None and len(line) - len(line.lstrip()) > cell_indent:
            row["cells"][-1] = (row["cells"][-1] + " " + line.strip()).strip()
        else:
            fail(f"{where}, line {first_line + i}", line.strip(), "not a list-table row")
        i += 1
    if header_rows != 1 or len(rows) < 2:
        raise TableError(f"{where}: expected one header row and at least one register")
    return rows[0]["cells"], rows[1:]


# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
def linear(text, variable, value, where, cell):
    """Value of a bit expression such as 12, 3l or 3l+2 for variable=value."""
    expr = text.replace(" ", "")
    if not re.fullmatch(r"[+-]?(\d*[a-z]?)([+-]\d*[a-z]?)*", expr) or expr == "":
        fail(where, cell, f"bit expression {text!r}")
    total = 0
    for sign, number, name in re.findall(r"([+-]?)(\d*)([a-z]?)", expr):
        if not number and not name:
            continue
        if name and name != variable:
            fail(where, cell, f"unknown index {name!r} in {text!r}")
        if name and value is None:
            fail(where, cell, f"index {name!r} has no range")
        term = int(number) if number else 1
        if name:
            term *= value
        total += -term if sign == "-" else term
    return total


def field_mask(cell, ranges, where):
    """Mask and count of the fields of a Fields cell, which lists items
    '[hi:lo] name' or '[bit] name' separated by commas, bit expressions in
    one index whose range is given as 'x = a to b' in the cell or in
    'ranges'."""
    items = [part.strip() for part in cell.split(",")]
    fields = []
    local = dict()
    for item in items:
        range_match = re.fullmatch(r"([a-z])\s*=\s*(\d+)\s+to\s+(\d+)", item)
        if item.startswith("["):
            match = re.fullmatch(r"\[([^\]:]+)(?::([^\]]+))?\]\s*(.*)", item)
            if not match:
                fail(where, cell, f"field {item!r}")
            fields.append((match.group(1), match.group(2), field_key(match.group(3))))
        elif range_match:
            local[range_match.group(1)] = (int(range_match.group(2)), int(range_match.group(3)))
        elif fields:
            continue  # more words of the previous field's description
        else:
            fail(where, cell, f"text {item!r} before any field")
    if not fields:
        fail(where, cell, "no field")
    known = dict(ranges)
    known.update(local)
    mask = 0
    count = 0
    parts = []
    for high, low, key in fields:
        names = set(re.findall(r"[a-z]", high + (low or "")))
        if len(names) > 1:
            fail(where, cell, f"more than one index in [{high}:{low}]")
        variable = names.pop() if names else None
        if variable is not None and variable not in known:
            fail(where, cell, f"index {variable!r} has no range")
        values = range(known[variable][0], known[variable][1] + 1) if variable else [None]
        for value in values:
            hi = linear(high, variable, value, where, cell)
            lo = linear(low, variable, value, where, cell) if low is not None else hi
            if not 0 <= lo <= hi <= 31:
                fail(where, cell, f"bits [{hi}:{lo}] outside a 32-bit register")
            bits = ((1 << (hi - lo + 1)) - 1) << lo
            if mask & bits:
                fail(where, cell, f"bits [{hi}:{lo}] overlap another field")
            mask |= bits
            count += 1
            parts.append({"key": key, "index": value, "mask": bits})
    return mask, count, parts


def field_key(description):
    """Short name of a field: the first word of its description, without
    markup, upper case ('' when the field has no description)."""
    words = description.replace("``", "").split()
    if not words:
        return ""
    key = re.sub(r"[^A-Za-z0-9_]", "", words[0]).upper()
    return key[:NAME_CHARS]


def reset_value(cell, where):
    text = cell.replace("``", "").strip()
    if re.fullmatch(r"0[xX][0-9a-fA-F_]+", text):
        return int(text.replace("_", ""), 16)
    if re.fullmatch(r"\d+", text):
        return int(text)
    fail(where, cell, "reset value")


# ----------------------------------------------------------------------------
# Tables to records
# ----------------------------------------------------------------------------
def document_ranges(text):
    """Index ranges the document defines once for all tables."""
    match = re.search(r"``<c>``\s+is\s+the\s+subchannel,\s+(\d+)\s+to\s+(\d+)", text)
    if not match:
        raise TableError("the document no longer defines the range of <c>")
    return {"c": (int(match.group(1)), int(match.group(2)))}


def registers(doc):
    with open(doc) as handle:
        text = handle.read()
    lines = text.split("\n")
    ranges = document_ranges(text)
    result = []
    for title, block in BLOCKS:
        body, first_line = section_lines(lines, title, "Register Map")
        where = f"{os.path.basename(doc)}, Register Map, {title}"
        header, rows = list_table(body, first_line, where)
        for column in COLUMNS:
            if column not in header:
                raise TableError(f"{where}: no column {column!r} in {header}")
        column = {name: header.index(name) for name in COLUMNS}
        addresses = set()
        previous = None
        for row in rows:
            cells = row["cells"]
            row_where = f"{where}, line {row['line']}"
            if len(cells) != len(header):
                fail(row_where, " | ".join(cells), f"{len(cells)} cells, the header has {len(header)}")
            addr_text = cells[column["Addr"]]
            if not re.fullmatch(r"0x[0-9a-fA-F]{1,2}", addr_text):
                fail(row_where, addr_text, "address")
            address = int(addr_text, 16)
            if address in addresses:
                fail(row_where, addr_text, "address listed twice")
            addresses.add(address)
            name = cells[column["Name"]]
            if not re.fullmatch(r"[A-Z][A-Z0-9_]*", name) or len(name) > NAME_CHARS:
                fail(row_where, name, "register name")
            access_text = cells[column["Access"]]
            if access_text not in ACCESS:
                fail(row_where, access_text, f"access type, not one of {sorted(ACCESS)}")
            fields_text = cells[column["Fields"]]
            if fields_text.strip().lower() == "as above":
                if previous is None:
                    fail(row_where, fields_text, "no row above")
                mask, count, parts = previous
            else:
                mask, count, parts = field_mask(fields_text, ranges, row_where)
            previous = (mask, count, parts)
            reset = reset_value(cells[column["Reset"]], row_where)
            if reset & ~mask:
                fail(row_where, cells[column["Reset"]],
                     f"reset value has bits outside the fields (mask {mask:#010x})")
            result.append({"block": block, "address": address, "name": name,
                           "access": ACCESS[access_text], "access_text": access_text,
                           "fields": count, "mask": mask, "reset": reset,
                           "parts": parts, "title": title})
    return result


def render(records, doc):
    out = ["// Generated by scripts/gen_regmap.py from section 8 Register Map of the Yambol-DFI Interface Specification; do not edit.",
           "// register: name[255:128] block[127:120] address[119:112] access[111:104]"
           " fields[103:96] mask[95:64] reset[63:32] 0[31:0]; block 1 top, 2 segment;"
           " access 1 RO, 2 RW, 3 W1C, 4 W/R",
           "// field: name[255:128] 3[127:120] address[119:112] block[111:104]"
           " index[103:96] (FF none) mask[95:64] 0[63:0]"]
    for record in records:
        name = record["name"].encode("ascii").rjust(NAME_CHARS, b"\0")
        word = int.from_bytes(name, "big") << 128
        word |= record["block"] << 120
        word |= record["address"] << 112
        word |= record["access"] << 104
        word |= record["fields"] << 96
        word |= record["mask"] << 64
        word |= record["reset"] << 32
        out.append(f"{word:064x} // {record['title']} {record['address']:#04x} "
                   f"{record['name']} {record['access_text']} mask {record['mask']:#010x} "
                   f"reset {record['reset']:#010x}")
    for record in records:
        for part in record["parts"]:
            key = (part["key"] or record["name"]).encode("ascii").rjust(NAME_CHARS, b"\0")
            index = 0xFF if part["index"] is None else part["index"]
            word = int.from_bytes(key, "big") << 128
            word |= 3 << 120
            word |= record["address"] << 112
            word |= record["block"] << 104
            word |= index << 96
            word |= part["mask"] << 64
            out.append(f"{word:064x} // field of {record['title']} {record['name']}: "
                       f"{part['key'] or record['name']}"
                       f"{'' if part['index'] is None else ' ' + str(part['index'])} "
                       f"mask {part['mask']:#010x}")
    out.append("0" * 64 + " // end")
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser(description="register map data file for the bench")
    parser.add_argument("--doc", default=DEFAULT_DOC, help="interface specification")
    parser.add_argument("--out", default=DEFAULT_OUT, help="data file to write")
    parser.add_argument("--check", action="store_true",
                        help="fail if the data file differs from a fresh one")
    args = parser.parse_args()
    try:
        records = registers(args.doc)
    except TableError as error:
        sys.exit(f"gen_regmap: {error}")
    text = render(records, os.path.abspath(args.doc))
    if args.check:
        try:
            with open(args.out) as handle:
                current = handle.read()
        except OSError:
            current = None
        if current != text:
            sys.exit(f"gen_regmap: {args.out} is not what {args.doc} gives; run scripts/gen_regmap.py")
        print(f"gen_regmap: {args.out} is up to date ({len(records)} registers)")
        return
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"gen_regmap: {len(records)} registers written to {args.out}")


if __name__ == "__main__":
    main()
