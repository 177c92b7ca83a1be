LOW = 0x60000
HIGH = 0x61000

ROWS = [
    {"address": LOW, "entries": [(column, 1) for column in range(16)]},
    {"address": HIGH, "entries": [(column, 2) for column in range(200, 149, -1)]},
]
HIGH_SUMS = [(column, 2) for column in range(150, 201)]

# every replayed item evicts the tail, so the queue stays at its length
CASE = {
    "config": {"slots": 16},
    "b_rows": ROWS,
    "stream": [["nonzero", 1, LOW, 16, False], ["nonzero", 1, HIGH, 51, True]],
    "expect": {
        "rows": [
            {
                "row": 0,
                "status": "ok",
                "restarts": 0,
                "folds": [[(column, 1) for column in range(16)]]
                + [HIGH_SUMS[start:start + 16] for start in range(0, 51, 16)],
            }
        ],
        "counters": {"rows": 1, "restarts": 0, "c_beats": 9},
    },
}
