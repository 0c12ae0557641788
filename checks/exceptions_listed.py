#!/usr/bin/env python3

import argparse
import collections
import os
import re
import sys

# Commands that change which paths are timed, or how: path exceptions, mode settings, clock
# groups and clock senses. A clock counts only where it is created on an inner pin.
EXCEPTION_COMMANDS = (
    "set_false_path",
    "set_max_delay",
    "set_min_delay",
    "set_multicycle_path",
    "set_case_analysis",
    "unset_case_analysis",
    "set_logic_zero",
    "set_logic_one",
    "set_logic_dc",
    "set_disable_timing",
    "set_clock_groups",
    "create_generated_clock",
    "set_clock_sense",
    "set_sense",
    "unset_path_exceptions",
)
CLOCK_ON_PIN = "create_clock"

SKIPPED_FOLDERS = {"build", ".git"}


class ParseError(Exception):
    pass


def count(number, noun):
    if number == 1:
        return f"{number} {noun}"
    return f"{number} {noun}es" if noun.endswith("s") else f"{number} {noun}s"


def normalize(text):
    return " ".join(text.split())


# SDC FILES
def logical_lines(text):
    """Joins backslash continuations and yields (first line number, text)."""
    start = None
    pending = ""
    for number, line in enumerate(text.splitlines(), 1):
        if start is None:
            start = number
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        yield start, pending + line
        pending = ""
        start = None
    if pending:
        yield start, pending


def command_end(text, begin):
    """Index where the command starting at begin ends: a newline or semicolon at its own depth, or the
    brace or bracket that closes the block around it."""
    depth = 0
    quoted = False
    index = begin
    while index < len(text):
        char = text[index]
        if char == "\\":
            index += 2
            continue
        if quoted:
            if char == '"':
                quoted = False
        elif char == '"':
            quoted = True
        elif char in "[{":
            depth += 1
        elif char in "]}":
            if depth == 0:
                return index
            depth -= 1
        elif char in ";\n" and depth == 0:
            return index
        index += 1
    if depth != 0 or quoted:
        raise ParseError("unbalanced brackets, braces or quotes")
    return index


def strip_comment(line):
    """Cuts a comment that starts where a command may start: at the line's start, or after ';' or '{'."""
    command_start = True
    quoted = False
    index = 0
    while index < len(line):
        char = line[index]
        if char == "\\":
            index += 2
            command_start = False
            continue
        if quoted:
            quoted = char != '"'
        elif char == '"':
            quoted = True
            command_start = False
        elif char == "#" and command_start:
            return line[:index]
        elif char in ";{":
            command_start = True
        elif not char.isspace():
            command_start = False
        index += 1
    return line


COMMAND_PATTERN = re.compile(
    r"(?:^|(?<=[\s{;\[]))(" + "|".join(EXCEPTION_COMMANDS + (CLOCK_ON_PIN,)) + r")(?=\s|$)"
)


def sdc_exceptions(path):
    """Returns [(line, normalized command)] of every exception command in one SDC file."""
    with open(path) as handle:
        text = handle.read()
    found = []
    for number, line in logical_lines(text):
        code = strip_comment(line)
        for match in COMMAND_PATTERN.finditer(code):
            try:
                end = command_end(code, match.start())
            except ParseError as error:
                raise ParseError(f"{path}:{number}: {error}") from None
            command = normalize(code[match.start():end])
            if match.group(1) == CLOCK_ON_PIN and "get_pins" not in command:
                continue
            found.append((number, command))
    return found


def find_sdc_files(root):
    files = []
    for folder, subfolders, names in os.walk(root):
        subfolders[:] = sorted(name for name in subfolders if name not in SKIPPED_FOLDERS)
        for name in sorted(names):
            if name.endswith(".sdc"):
                files.append(os.path.relpath(os.path.join(folder, name), root))
    return files


# CONSTRAINTS NOTES
LITERAL = re.compile(r"``(.+?)``")


def document_rows(path):
    """Returns {sdc file: [(line, normalized exception)]} from every list-table whose title names an
    SDC file. The exception of a row is the first literal of its first cell, then that of its second."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    tables = collections.OrderedDict()
    index = 0
    while index < len(lines):
        match = re.match(r"^(\s*)\.\. list-table::\s*(.*)$", lines[index])
        index += 1
        if not match:
            continue
        sdc = re.search(r"``([^`]+\.sdc)``", match.group(2))
        if not sdc:
            continue
        name = sdc.group(1)
        if name in tables:
            raise ParseError(f"{path}:{index}: a second table for {name}")
        header_rows = 0
        rows = []
        indent = len(match.group(1))
        while index < len(lines):
            line = lines[index]
            if line.strip() and len(line) - len(line.lstrip()) <= indent:
                break
            option = re.match(r"^\s*:header-rows:\s*(\d+)", line)
            if option:
                header_rows = int(option.group(1))
            elif re.match(r"^\s*\* - ", line):
                rows.append((index + 1, [line.split("* - ", 1)[1]]))
            elif re.match(r"^\s*- ", line) and rows:
                rows[-1][1].append(line.split("- ", 1)[1])
            elif line.strip() and rows:
                rows[-1][1][-1] += " " + line.strip()
            elif line.strip() and not line.strip().startswith(":"):
                raise ParseError(f"{path}:{index + 1}: unread line in the table for {name}")
            index += 1
        entries = []
        for number, cells in rows[header_rows:]:
            if len(cells) < 2:
                raise ParseError(f"{path}:{number}: a row for {name} has fewer than two cells")
            command = LITERAL.search(cells[0])
            objects = LITERAL.search(cells[1])
            if not command or not objects:
                raise ParseError(f"{path}:{number}: a row for {name} has no command or objects in literals")
            text = normalize(command.group(1) + " " + objects.group(1))
            if text.split()[0] not in EXCEPTION_COMMANDS + (CLOCK_ON_PIN,):
                raise ParseError(f"{path}:{number}: '{text.split()[0]}' is not a timing exception")
            entries.append((number, text))
        tables[name] = entries
    return tables


# COMPARISON
def compare(sdc_files, tables, document):
    """Prints one line per file and per miss. Returns the number of misses."""
    misses = 0
    for name in sdc_files:
        path, label = sdc_files[name]
        exceptions = sdc_exceptions(path)
        rows = tables.get(name, [])
        listed = collections.Counter(text for _, text in rows)
        present = collections.Counter(text for _, text in exceptions)
        unlisted = [(number, text) for number, text in exceptions if present[text] > listed[text]]
        stale = [(number, text) for number, text in rows if listed[text] > present[text]]
        if not exceptions and name not in tables:
            print(f"PASS  {label}: no exception")
            continue
        if name not in tables:
            print(f"FAIL  {label}: {count(len(exceptions), 'exception')}, and {document} has no table for the file")
        elif unlisted or stale:
            print(f"FAIL  {label}: {count(len(exceptions), 'exception')}, {count(len(rows), 'row')}")
        else:
            print(f"PASS  {label}: {count(len(exceptions), 'exception')}, each with its row")
            continue
        misses += 1
        seen = set()
        for number, text in unlisted:
            if text not in seen:
                print(f"      unlisted, line {number}: {text}")
                seen.add(text)
        seen = set()
        for number, text in stale:
            if text not in seen:
                print(f"      row without an exception, {document} line {number}: {text}")
                seen.add(text)
    for name in tables:
        if name not in sdc_files:
            misses += 1
            print(f"FAIL  {name}: {document} has a table for it, and no such SDC file was read")
    return misses


def main():
    parser = argparse.ArgumentParser(description="Every timing exception of the SDC files against its row in the notes")
    parser.add_argument("--root", required=True, help="project folder, searched for *.sdc outside build/")
    parser.add_argument("--doc", required=True, help="constraints notes (reStructuredText)")
    parser.add_argument("--replace", action="append", default=[], metavar="NAME=FILE",
                        help="read FILE in place of the project's SDC file NAME")
    arguments = parser.parse_args()

    try:
        names = find_sdc_files(arguments.root)
        if not names:
            print(f"FAIL  no SDC file under {arguments.root}")
            return 1
        sdc_files = collections.OrderedDict(
            (name, (os.path.join(arguments.root, name), name)) for name in names
        )
        for replacement in arguments.replace:
            name, _, path = replacement.partition("=")
            if name not in sdc_files or not os.path.isfile(path):
                print(f"FAIL  cannot replace {name} with {path}")
                return 1
            sdc_files[name] = (path, f"{name} (read from {path})")
        document = os.path.relpath(arguments.doc, arguments.root)
        tables = document_rows(arguments.doc)
        misses = compare(sdc_files, tables, document)
    except (OSError, ParseError) as error:
        print(f"FAIL  {error}")
        return 1

    print(f"exceptions listed: {count(len(sdc_files), 'SDC file')} read, {count(misses, 'miss')}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
