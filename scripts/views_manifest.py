#!/usr/bin/env python3
# ============================================================================
# views_manifest.py : hand-off view manifest and merged GDS check
# ============================================================================

import argparse
import datetime
import hashlib
import os
import re
import subprocess
import sys

RULE = ".. " + "=" * 75
TITLE = "Riseland-ARS hand-off views"

SOURCE_LINE = re.compile(r"^[ \t]*source[ \t]+(.*?)[ \t]*$", re.MULTILINE)
ERROR_LINE = re.compile(r"^\[ERROR [^\]]*\].*$", re.MULTILINE)

LISTED = ("source", "note")


# ----------------------------------------------------------------------------
# Merged GDS
# ----------------------------------------------------------------------------

def check_gds(args):
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.read(args.layout)
    name = os.path.basename(args.layout)
    problems = []

    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        problems.append(f"top cells are {tops}, not [{args.top!r}]")

    block = layout.cell(args.cell)
    top = layout.cell(args.top)
    count = 0
    if block is None:
        problems.append(f"no cell {args.cell}")
    elif block.is_ghost_cell() or block.bbox().empty():
        problems.append(f"cell {args.cell} is empty, so its layout was not merged")
    if block is not None and top is not None:
        for instance in top.each_inst():
            if instance.cell_index == block.cell_index():
                count += instance.size()
        if count != args.count:
            problems.append(f"{args.top} holds {count} instances of {args.cell}, not {args.count}")

    if problems:
        for problem in problems:
            print(f"views: {name}: {problem}", file=sys.stderr)
        return 1
    print(f"views: {name} holds {count} instances of {args.cell}, "
          f"each with {block.child_instances()} instances of its own")
    return 0


# ----------------------------------------------------------------------------
# Records and files
# ----------------------------------------------------------------------------

def read_record(path):
    record = {"target": "", "command": "", "log": "", "commit": "", "changes": "0", "built": "",
              "source": [], "note": []}
    if not os.path.exists(path):
        return record
    with open(path) as handle:
        for line in handle:
            key, _, value = line.partition(":")
            value = value.strip()
            if key in LISTED:
                if value:
                    record[key].append(value)
            elif key in record:
                record[key] = value
    return record


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def changed(path):
    stamp = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
    return stamp.strftime("%Y-%m-%d %H:%M UTC")


def first_error(log):
    if not log or not os.path.exists(log):
        return ""
    with open(log, errors="replace") as handle:
        found = ERROR_LINE.search(handle.read())
    return found.group(0).strip() if found else ""


def git(root, *words):
    result = subprocess.run(["git", "-C", root, *words], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"views: git {' '.join(words)} failed: {result.stderr.strip()}")
    return result.stdout


def pairs(items, separator):
    found = {}
    for item in items:
        key, _, value = item.partition(separator)
        found.setdefault(key, []).append(value)
    return found


# ----------------------------------------------------------------------------
# Text
# ----------------------------------------------------------------------------

def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    ruler = " ".join("=" * width for width in widths)

    def line(cells):
        return " ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return [ruler, line(header), ruler] + [line(row) for row in rows] + [ruler, ""]


def heading(number, text):
    title = f"{number} {text}"
    return [title, "=" * len(title), ""]


class Notes:
    def __init__(self):
        self.texts = []

    def mark(self, text):
        if text not in self.texts:
            self.texts.append(text)
        return str(self.texts.index(text) + 1)


# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------

def write_manifest(args):
    root = os.path.abspath(args.root)

    def shown(path):
        path = os.path.abspath(path)
        return os.path.relpath(path, root) if path.startswith(root + os.sep) else path

    commit = git(root, "rev-parse", "HEAD").strip()
    origins = {key: values[0] for key, values in pairs(args.origin, "=").items()}
    needs = pairs(args.needs, ":")
    notes = Notes()

    def written_by(source):
        if source in origins:
            return origins[source]
        return "" if shown(source).startswith(("/", "build/")) else "checkout"

    # Inputs out of order
    order = {}
    for later, earliers in pairs(args.newer, ":").items():
        for earlier in earliers:
            if (os.path.exists(later) and os.path.exists(earlier)
                    and os.path.getmtime(later) < os.path.getmtime(earlier)):
                text = (f"Built from ``{shown(later)}`` ({changed(later)}), which is older than "
                        f"``{shown(earlier)}`` ({changed(earlier)}) although a current run writes it later. "
                        f"The views from it may not match the latest layout.")
                order.setdefault(later, []).append(notes.mark(text))
                print(f"views: warning: {shown(later)} is older than {shown(earlier)}", file=sys.stderr)

    rows = []
    built = []
    inputs = []
    failures = []
    dirty = 0
    expected = [item.partition("=")[::2] for item in args.expect]
    for path, target in expected:
        name = os.path.basename(path)
        record = read_record(os.path.join(args.records, name))
        record["target"] = record["target"] or target
        marks = [notes.mark(text) for text in record["note"]]
        for source in record["source"] + needs.get(path, []):
            if source not in inputs:
                inputs.append(source)
            marks += [mark for mark in order.get(source, []) if mark not in marks]

        # Views not built
        if not os.path.exists(path):
            failures.append(name)
            absent = [source for source in needs.get(path, []) if not os.path.exists(source)]
            if absent:
                origin = written_by(absent[0])
                reason = f"Not built, because its input ``{shown(absent[0])}`` is missing"
                reason += f" (written by ``make {origin}``)." if origin else "."
            elif record["command"]:
                reason = "Not built, because its command failed."
                error = first_error(record["log"])
                if error:
                    reason += f" Its log ``{shown(record['log'])}`` gives ``{error.rstrip('.')}``."
            else:
                reason = "Not built, because make stopped before its command."
            marks.append(notes.mark(reason))
            rows.append([shown(path), "missing", "", record["target"], ",".join(marks)])
            continue

        # Views left from an earlier build
        stat = os.stat(path)
        if record["built"] != f"{stat.st_size} {int(stat.st_mtime)}":
            failures.append(name)
            marks.append(notes.mark("Not written by its make rule, or changed since, so it is not a view "
                                    "of this build."))
        for source in record["source"]:
            if not os.path.exists(source) or os.path.getmtime(source) > os.path.getmtime(path):
                failures.append(name)
                marks.append(notes.mark(f"Left from before the last change of ``{shown(source)}``, "
                                        f"so it no longer matches that input."))
        if record["commit"] and record["commit"] != commit:
            marks.append(notes.mark(f"Built at commit {record['commit'][:12]}, before this checkout's commit."))
        if record["changes"] not in ("", "0"):
            dirty += 1

        # Constraints that still read other files
        if name.endswith(".sdc"):
            with open(path) as handle:
                sourced = [word for word in SOURCE_LINE.findall(handle.read()) if word not in args.keep_source]
            if sourced:
                failures.append(name)
                marks.append(notes.mark(f"Still sources ``{sourced[0]}``, so it is not self-contained."))

        rows.append([shown(path), os.path.getsize(path), sha256(path), record["target"], ",".join(marks)])
        if record["command"]:
            built.append((name, record))

    failures = list(dict.fromkeys(failures))

    # ------------------------------------------------------------------------
    # Title
    # ------------------------------------------------------------------------

    now = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
    lines = [RULE, ".. MANIFEST.rst : generated by scripts/views_manifest.py", RULE, "",
             "=" * len(TITLE), TITLE, "=" * len(TITLE), "",
             f"The views of ars_top and of ars_slice, of which the top holds six, were collected by "
             f"``make views`` on {now} in the checkout at commit {commit}."]
    if dirty:
        lines[-1] += f" The checkout had uncommitted changes when {dirty} of them were built."
    lines.append("")
    if failures:
        lines += [f"{len(failures)} of the {len(expected)} views are missing or out of date, "
                  f"so the set is not complete.", ""]

    # ------------------------------------------------------------------------
    # Sections
    # ------------------------------------------------------------------------

    lines += heading(1, "Views")
    lines += ["Each view is listed with its size in bytes and SHA-256 digest. Its target rebuilds it "
              "with the other views of its kind, and the notes are those of section 4.", ""]
    lines += table(["File", "Bytes", "SHA-256", "Target", "Notes"], rows)

    lines += heading(2, "Commands")
    lines += ["Each view was written by the command below, run from the repository root.", ""]
    grouped = []
    for name, record in built:
        for names, other in grouped:
            if other["command"] == record["command"]:
                names.append(name)
                break
        else:
            grouped.append(([name], record))
    for names, record in grouped:
        lines += [", ".join(f"``{name}``" for name in names) + f" (``make {record['target']}``)::", "",
                  "    " + record["command"], ""]

    lines += heading(3, "Inputs")
    lines += ["The views were built from the files below, which are listed with the time of their "
              "last change and the target that writes them.", ""]
    input_rows = []
    for source in inputs:
        stamp = changed(source) if os.path.exists(source) else "missing"
        input_rows.append([shown(source), stamp, written_by(source), ",".join(order.get(source, []))])
    lines += table(["File", "Changed", "Written by", "Notes"], input_rows)

    lines += heading(4, "Notes")
    lines += ["The notes below are numbered as in the tables.", ""]
    for number, text in enumerate(notes.texts, 1):
        lines += [f"{number}. {text}", ""]

    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines).rstrip("\n") + "\n")
    print(f"views: wrote {shown(args.output)} with {len(expected) - len(failures)} "
          f"of {len(expected)} views")
    for name in failures:
        print(f"views: {name} is missing or out of date", file=sys.stderr)
    return 1 if failures else 0


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Hand-off view manifest and merged GDS check.")
    commands = parser.add_subparsers(dest="command", required=True)

    gds = commands.add_parser("check-gds", help="check the block instances of a merged GDS")
    gds.add_argument("--layout", required=True)
    gds.add_argument("--top", required=True)
    gds.add_argument("--cell", required=True)
    gds.add_argument("--count", type=int, required=True)

    manifest = commands.add_parser("write", help="write the manifest of a view folder")
    manifest.add_argument("--root", required=True, help="repository root")
    manifest.add_argument("--records", required=True, help="folder of the build records")
    manifest.add_argument("--output", required=True)
    manifest.add_argument("--expect", action="append", default=[], help="VIEW=TARGET, once for each view")
    manifest.add_argument("--needs", action="append", default=[], help="VIEW:INPUT that it is built from")
    manifest.add_argument("--origin", action="append", default=[], help="INPUT=TARGET that writes it")
    manifest.add_argument("--keep-source", action="append", default=[],
                          help="file that an SDC view may still source")
    manifest.add_argument("--newer", action="append", default=[],
                          help="LATER:EARLIER, two inputs that a current run writes in this order")

    args = parser.parse_args()
    if args.command == "check-gds":
        return check_gds(args)
    if not args.expect:
        parser.error("write needs at least one --expect")
    return write_manifest(args)


if __name__ == "__main__":
    sys.exit(main())
