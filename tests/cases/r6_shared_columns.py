BASE = 0x20000
VALUES = [2, -1, 3, 1, -2]


def entry_value(row, column):
    return (column + row) % 5 - 2


ROWS = [
    {"address": BASE + 0x100 * row, "entries": [(column, entry_value(row, column)) for column in range(32)]}
    for row in range(5)
]
SUMS = [(column, sum(VALUES[row] * entry_value(row, column) for row in range(5))) for column in range(32)]

# five B rows on columns 0..31 queue 16 products each, 80 in all
CASE = {
    "config": {"slots": 16},
    "b_rows": ROWS,
    "stream": [["nonzero", VALUES[row], BASE + 0x100 * row, 32, row == 4] for row in range(5)],
    "expect": {
        "rows": [{"row": 0, "status": "ok", "restarts": 1, "records": [], "folds": [SUMS[:16], SUMS[16:]]}],
        "counters": {"rows": 1, "restarts": 1, "c_beats": 4},
    },
}
