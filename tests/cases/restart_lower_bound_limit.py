FIRST = 0x30000
SINGLES = 0x40000
LAST = 0x50000

ROWS = [{"address": FIRST, "entries": [(column, 1) for column in range(16)]}]
ROWS += [{"address": SINGLES + 32 * index, "entries": [(100 + index, 1)]} for index in range(129)]
ROWS += [{"address": LAST, "entries": [(3, 5)]}]

STREAM = [["nonzero", 2, FIRST, 16, False]]
STREAM += [["nonzero", 1, SINGLES + 32 * index, 1, False] for index in range(129)]
STREAM += [["nonzero", -4, LAST, 1, True]]

# with the limit raised to the row's 131 beats the row restarts five times,
# with lower bounds 100, 116, 132, 148 and 164, then replays four folds
ENTRIES = [(column, 2 - 20 if column == 3 else 2) for column in range(16)]
ENTRIES += [(column, 1) for column in range(100, 229)]

CASE = {
    "config": {"slots": 16, "restart_limit": 131},
    "b_rows": ROWS,
    "stream": STREAM,
    "expect": {
        "rows": [
            {
                "row": 0,
                "status": "ok",
                "restarts": 5,
                "records": [],
                "folds": [ENTRIES[start:start + 16] for start in range(0, len(ENTRIES), 16)],
            }
        ],
        "counters": {"rows": 1, "overflow_rows": 0, "restarts": 5, "c_beats": 19},
    },
}
