HIGH = 0x70000
LOW = 0x71000
ROWS = 20

# every row queues column 100 by evicting it and replays it, so the next row on
# the same chain meets a boundary of 100 left from the previous row's pass, and a
# mapper mark taken against it would queue that row's column 100 at once
B_ROWS = [
    {"address": HIGH, "entries": [(100, 3)]},
    {"address": LOW, "entries": [(column, 1) for column in range(16)]},
]
STREAM = []
for _ in range(ROWS):
    STREAM += [["nonzero", 2, HIGH, 1, False], ["nonzero", 5, HIGH, 1, False], ["nonzero", -1, LOW, 16, True]]

CASE = {
    "config": {"slots": 16},
    "b_rows": B_ROWS,
    "stream": STREAM,
    "expect": {
        "rows": [
            {
                "row": row,
                "status": "ok",
                "restarts": 0,
                "folds": [[(column, -1) for column in range(16)], [(100, 21)]],
            }
            for row in range(ROWS)
        ],
        "counters": {"rows": ROWS, "c_beats": 3 * ROWS, "restarts": 0},
    },
}
