ADDRESS = 0x10000
ENTRIES = [(1000 + 3 * index, index % 7 - 3) for index in range(100)]
SUMS = [(column, 3 * value) for column, value in ENTRIES]

# 16 inserted and 84 queued, so the first pass overflows at the 65th spill,
# the first restart queues 68 and overflows again, and the second queues 52
CASE = {
    "config": {"slots": 16, "queue_words": 64, "allow_restart": True},
    "b_rows": [{"address": ADDRESS, "entries": ENTRIES}],
    "stream": [["nonzero", 3, ADDRESS, 100, True]],
    "expect": {
        "rows": [
            {
                "row": 0,
                "status": "ok",
                "restarts": 2,
                "records": [],
                "folds": [SUMS[start:start + 16] for start in range(0, 100, 16)],
            }
        ],
        "counters": {"rows": 1, "restarts": 2, "c_beats": 13, "overflow_rows": 0},
    },
}
