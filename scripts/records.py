"""Shared by the scripts that write tables into the documents and run records."""

import hashlib
import re
import subprocess

STAMP_LINE = re.compile(r"^([0-9a-f]{64})  (\S+)$")


def replace_block(path, name, lines):
    """Put lines between the document's two markers of the named block."""
    begin = f".. begin generated {name}"
    end = f".. end generated {name}"
    with open(path) as handle:
        text = handle.read().split("\n")
    starts = [number for number, line in enumerate(text) if line.strip() == begin]
    ends = [number for number, line in enumerate(text) if line.strip() == end]
    if len(starts) != 1 or len(ends) != 1 or ends[0] < starts[0]:
        raise ValueError(f"{path} needs exactly one '{begin}' line and one '{end}' line after it")
    text[starts[0] + 1:ends[0]] = [""] + list(lines) + [""]
    with open(path, "w") as handle:
        handle.write("\n".join(text))


def git(*args):
    return subprocess.run(["git", *args], check=True, capture_output=True, text=True).stdout


def head_commit(paths):
    """The short commit of HEAD, marked when any of the paths has local changes."""
    commit = git("rev-parse", "--short", "HEAD").strip()
    if git("status", "--porcelain", "--", *paths).strip():
        return f"{commit} with local changes"
    return commit


def stamped_inputs(stamps):
    """{path: sha256} of the tracked files that the layout's stage stamps name."""
    tracked = set(git("ls-files").split("\n"))
    found = {}
    for stamp in stamps:
        with open(stamp) as handle:
            for line in handle:
                match = STAMP_LINE.match(line.rstrip("\n"))
                if not match or match.group(2) not in tracked:
                    continue
                digest, path = match.groups()
                if found.setdefault(path, digest) != digest:
                    raise ValueError(f"the stamps disagree on {path}")
    if not found:
        raise ValueError("the stamps name no tracked file")
    return found


def layout_commit(stamps, depth=200):
    """The earliest commit of the newest run of commits whose files equal the ones
    the layout was built from, or None when no commit holds them."""
    inputs = stamped_inputs(stamps)
    digests = {}

    def matches(commit):
        listing = git("ls-tree", "-r", commit, "--", *sorted(inputs))
        blobs = {}
        for line in listing.splitlines():
            meta, path = line.split("\t", 1)
            blobs[path] = meta.split()[2]
        for path, digest in inputs.items():
            blob = blobs.get(path)
            if blob is None:
                return False
            if blob not in digests:
                content = subprocess.run(["git", "cat-file", "blob", blob], check=True, capture_output=True).stdout
                digests[blob] = hashlib.sha256(content).hexdigest()
            if digests[blob] != digest:
                return False
        return True

    found = None
    for commit in git("rev-list", f"--max-count={depth}", "HEAD").split():
        if matches(commit):
            found = commit
        elif found:
            break
    return git("rev-parse", "--short", found).strip() if found else None


def table(header_rows, rows):
    """A simple RST table; header rows may span columns, given as (text, span) pairs."""
    count = len(rows[0])
    widths = [max(len(row[column]) for row in rows) for column in range(count)]
    for header in header_rows:
        column = 0
        for text, span in header:
            width = sum(widths[column:column + span]) + span - 1
            if len(text) > width:
                widths[column + span - 1] += len(text) - width
            column += span
    border = " ".join("=" * width for width in widths)
    lines = [border]
    for index, header in enumerate(header_rows):
        cells, underline, column = [], [], 0
        for text, span in header:
            width = sum(widths[column:column + span]) + span - 1
            cells.append(text.ljust(width))
            underline.append("-" * width)
            column += span
        lines.append(" ".join(cells).rstrip())
        if index < len(header_rows) - 1:
            lines.append(" ".join(underline))
    lines.append(border)
    for row in rows:
        lines.append(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(border)
    return lines


if __name__ == "__main__":
    import argparse

    parser = argparse.ArgumentParser(description="Print HEAD's short commit, marked when the paths have local changes.")
    parser.add_argument("paths", nargs="+")
    print(head_commit(parser.parse_args().paths))
