#!/usr/bin/env python3
# ============================================================================
# baseline_data.py: records of the clock and hold measurements
# ============================================================================

import statistics


class DataError(Exception):
    pass


# Fields after the kind, for each kind of record. None takes any count of
# two or more, for metadata values that hold spaces.
FIELDS = {
    "meta": None,
    "source": 3,
    "sink": 11,
    "unclocked": 9,
    "gate": 7,
    "port_in": 2,
    "port_out": 2,
    "port_logic": 2,
    "stage": 7,
    "cell": 3,
    "load": 4,
    "path": 14,
    "database": 3,
    "inst": 3,
}


def read_records(path, kinds):
    """Records of a measurement as (kind, fields) pairs, checked against the
    count line that closes a finished session."""
    try:
        file = open(path)
    except OSError as error:
        raise DataError("missing measurement %s: %s" % (path, error.strerror))
    records = []
    closed = None
    with file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if closed is not None:
                raise DataError("%s:%d: line after the count line" % (path, number))
            if kind == "end":
                if len(fields) != 2 or not fields[1].isdigit():
                    raise DataError("%s:%d: count line not understood" % (path, number))
                closed = int(fields[1])
                continue
            if kind not in kinds or kind not in FIELDS:
                raise DataError("%s:%d: record %r not expected here" % (path, number, kind))
            expected = FIELDS[kind]
            values = fields[1:]
            if expected is None:
                if len(values) < 2:
                    raise DataError("%s:%d: %s record without a value" % (path, number, kind))
                values = [values[0], "\t".join(values[1:])]
            elif len(values) != expected:
                raise DataError("%s:%d: %s record has %d fields, not %d"
                                % (path, number, kind, len(values), expected))
            records.append((kind, values))
    if closed is None:
        raise DataError("%s: no count line, the session did not finish" % path)
    if closed != len(records):
        raise DataError("%s: %d records against a count of %d" % (path, len(records), closed))
    return records


def metadata(records, path, required):
    found = {key: value for kind, (key, value) in
             ((kind, values) for kind, values in records if kind == "meta")}
    for key in required:
        if key not in found:
            raise DataError("%s: no %s in the metadata" % (path, key))
    return found


def number(text, what):
    try:
        value = float(text)
    except ValueError:
        raise DataError("%s: %r is no number" % (what, text))
    if value != value or abs(value) > 1e9:
        raise DataError("%s: %r is out of range" % (what, text))
    return value


def slack(text, what):
    """A slack, or None where no constrained path passes."""
    if text == "inf":
        return None
    return number(text, what)


# ----------------------------------------------------------------------------
# Statistics and tables
# ----------------------------------------------------------------------------

def spread(values, what):
    if not values:
        raise DataError("%s: nothing measured" % what)
    low = min(values)
    high = max(values)
    return {"count": len(values), "min": low, "max": high, "spread": high - low,
            "mean": statistics.fmean(values)}


def median(values):
    return statistics.median(values) if values else None


def cell(value, digits=1):
    if value is None:
        return "-"
    if isinstance(value, float):
        return "%.*f" % (digits, value)
    return str(value)


def table(headings, rows, right=None):
    """Columns aligned to their widest entry. Text columns are left-aligned,
    the columns named in right (all but the first by default) right-aligned."""
    if right is None:
        right = set(range(1, len(headings)))
    texts = [[cell(value) for value in row] for row in rows]
    widths = [max(len(str(heading)), *(len(row[index]) for row in texts)) if texts else len(str(heading))
              for index, heading in enumerate(headings)]

    def line(values):
        parts = []
        for index, value in enumerate(values):
            parts.append(value.rjust(widths[index]) if index in right else value.ljust(widths[index]))
        return "  ".join(parts).rstrip()

    out = [line([str(heading) for heading in headings]),
           line(["-" * width for width in widths])]
    out.extend(line(row) for row in texts)
    return "\n".join(out)
