FIRST = 0x30000
SINGLES = 0x40000
LAST = 0x50000

ROWS = [{"address": FIRST, "entries": [(column, 1) for column in range(16)]}]
ROWS += [{"address": SINGLES + 32 * index, "entries": [(100 + index, 1)]} for index in range(129)]
ROWS += [{"address": LAST, "entries": [(3, 5)]}]

STREAM = [["nonzero", 2, FIRST, 16, False]]
STREAM += [["nonzero", 1, SINGLES + 32 * index, 1, False] for index in range(129)]
STREAM += [["nonzero", -4, LAST, 1, True]]

# 131 nonzero beats is above the restart limit, so the row ends with status
# overflow, and column 3 still holds the product that came after the overflow
FOLD = [(column, 2 - 20 if column == 3 else 2) for column in range(16)]

CASE = {
    "config": {"slots": 16, "restart_limit": 128},
    "b_rows": ROWS,
    "stream": STREAM,
    "expect": {
        "rows": [{"row": 0, "status": "overflow", "restarts": 0, "records": [[2, 0, 0]], "folds": [FOLD]}],
        "counters": {"rows": 1, "overflow_rows": 1, "restarts": 0, "c_beats": 2},
    },
}
