import csv
import re
import sys

# Filter pipeline registers: the lanes, the OBMC blender and the window
# sequencer's control, stages 5 to 12.
FILTER_UNIT = re.compile(r"^(g_lane\[\d+\]\.u_lane|u_obmc|u_window_seq)\.")
STAGE = re.compile(r"_s(\d\d)(?!\d)")
FIRST_STAGE, LAST_STAGE = 5, 12


def filter_stage(register):
    """The filter pipeline stage of a register, or None."""
    name = register.replace("\\", "")
    if not FILTER_UNIT.match(name):
        return None
    found = STAGE.search(name)
    if not found:
        return None
    stage = int(found.group(1))
    return stage if FIRST_STAGE <= stage <= LAST_STAGE else None


def read_tsv(path, columns):
    """Rows of a report; a missing, empty or malformed report stops the check."""
    try:
        with open(path) as text:
            rows = list(csv.DictReader(text, delimiter="\t"))
    except OSError as error:
        sys.exit(f"{path}: {error}")
    if not rows:
        sys.exit(f"{path}: no rows")
    missing = [column for column in columns if column not in rows[0]]
    if missing:
        sys.exit(f"{path}: no column {', '.join(missing)}")
    for number, row in enumerate(rows, 2):
        if any(row[column] in (None, "") for column in columns):
            sys.exit(f"{path}:{number}: incomplete row")
    return rows


def number(path, row, column):
    try:
        return float(row[column])
    except ValueError:
        sys.exit(f"{path}: {column} '{row[column]}' is not a number")


def finish(out, lines, failures):
    """Writes the result, prints it and exits non-zero on a miss."""
    lines = lines + [f"FAIL {failure}" for failure in failures] + ["result " + ("FAIL" if failures else "PASS")]
    text = "\n".join(lines) + "\n"
    if out:
        with open(out, "w") as result:
            result.write(text)
    sys.stdout.write(text)
    sys.exit(1 if failures else 0)
