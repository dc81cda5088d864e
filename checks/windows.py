import re


class WindowError(Exception):
    pass


def read_table(path, title):
    """Rows of the list-table with the given title, each a list of cell texts."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise WindowError(f"cannot read {path}: {error.strerror}")
    starts = [index for index, line in enumerate(lines) if line.strip() == f".. list-table:: {title}"]
    if len(starts) != 1:
        raise WindowError(f"{path} holds {len(starts)} tables titled '{title}', not one")
    rows = []
    for line in lines[starts[0] + 1:]:
        if not line.strip() or line.strip().startswith(":"):
            continue
        if not line.startswith("   "):
            break
        text = line.strip()
        if text.startswith("* - "):
            rows.append([text[4:].strip()])
        elif text.startswith("- ") and rows:
            rows[-1].append(text[2:].strip())
        elif rows:
            rows[-1][-1] += " " + text
        else:
            raise WindowError(f"{path}: unparsed line in '{title}': {line}")
    if len(rows) < 2:
        raise WindowError(f"{path}: table '{title}' has no rows under its header")
    return rows[1:]


def bounds(rows, label):
    """The two numbers (ps) of the row whose first cell starts with the label."""
    found = [row for row in rows if row[0].startswith(label)]
    if len(found) != 1:
        raise WindowError(f"{len(found)} rows start with '{label}', not one")
    numbers = []
    for cell in found[0][1:]:
        if not re.fullmatch(r"[-+]?\d+(\.\d+)?", cell):
            raise WindowError(f"row '{label}': '{cell}' is not a number of ps")
        numbers.append(float(cell))
    if len(numbers) != 2 or numbers[0] > numbers[1]:
        raise WindowError(f"row '{label}' gives no window, earliest first")
    return numbers
