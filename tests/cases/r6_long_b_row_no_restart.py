ADDRESS = 0x10000
ENTRIES = [(1000 + 3 * index, index % 7 - 3) for index in range(100)]
SUMS = [(column, 3 * value) for column, value in ENTRIES]

CASE = {
    "config": {"slots": 16, "queue_words": 64, "allow_restart": False},
    "b_rows": [{"address": ADDRESS, "entries": ENTRIES}],
    "stream": [["nonzero", 3, ADDRESS, 100, True]],
    "expect": {
        "rows": [
            {
                "row": 0,
                "status": "overflow",
                "restarts": 0,
                "records": [[2, 0, 0]],
                "folds": [SUMS[:16]],
            }
        ],
        "counters": {"rows": 1, "restarts": 0, "c_beats": 2, "overflow_rows": 1},
    },
}
