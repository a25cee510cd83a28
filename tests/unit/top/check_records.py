#!/usr/bin/env python3
# ============================================================================
# check_records.py: judges a port bench log against its expected records
# ============================================================================

import argparse
import json
import sys

SCHEMES = ["CS-1", "CS-2", "CS-3", "CS-4", "MCS-1", "MCS-2", "MCS-3", "MCS-4", "MCS-5",
           "MCS-6", "MCS-7", "MCS-8", "MCS-9", "13", "14", "none"]

# ----------------------------------------------------------------------------
# Log
# ----------------------------------------------------------------------------


class Log:
    def __init__(self, path):
        self.records = []
        self.marks = {}
        self.faults = []
        self.notes = []
        self.ended = False
        with open(path, errors="replace") as handle:
            for line in handle:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "RECORD":
                    words = [int(word, 16) for word in fields[3:] if word != "CUT"]
                    self.records.append({"cycle": int(fields[1]), "words": words, "cut": "CUT" in fields})
                elif fields[0] == "MARK":
                    self.marks[int(fields[2])] = int(fields[1])
                elif fields[0] in ("FAIL", "TIMEOUT"):
                    self.faults.append((int(fields[1]), line.strip()))
                elif fields[0] in ("MEASURE", "FE_RESET"):
                    self.notes.append((int(fields[1]), line.strip()))
                elif fields[0] == "END":
                    self.ended = True
                elif "Assertion failed" in line or line.startswith("%Error") or line.startswith("%Fatal"):
                    self.faults.append((None, line.strip()))


def describe(words):
    header = words[0]
    text = "%08x (channel %d, %s, tag %d" % (header, header & 0x7F, SCHEMES[(header >> 8) & 0xF],
                                           (header >> 14) & 3)
    if (header >> 12) & 1:
        text += ", incomplete"
    text += ", checks %d%d%d, %d payload words" % ((header >> 16) & 1, (header >> 17) & 1,
                                                   (header >> 18) & 1, header >> 24)
    if len(words) != 1 + (header >> 24):
        text += ", %d words sent" % len(words)
    return text + ")"

def absent_header(record):
    """Header of a closed block without a present burst."""
    return not record["cut"] and len(record["words"]) == 1 and record["words"][0] & 0xFFFF3F80 == 0x1F00


# ----------------------------------------------------------------------------
# Judgement
# ----------------------------------------------------------------------------


def judge_segment(records, items):
    """Records must follow the items in order, each item between its min and max times."""
    reasons = []
    counts = [0] * len(items)
    position = 0
    for record in records:
        while position < len(items) and record["words"] != items[position]["words"]:
            if counts[position] < items[position]["min"]:
                break
            position += 1
        if position < len(items) and record["words"] == items[position]["words"] and not record["cut"]:
            counts[position] += 1
            if counts[position] > items[position]["max"]:
                reasons.append("%s left %d times at most %d: %s at cycle %d" % (
                    items[position]["what"], counts[position], items[position]["max"],
                    describe(record["words"]), record["cycle"]))
            continue
        wrong = "unexpected record %s at cycle %d" % (describe(record["words"]), record["cycle"])
        if position < len(items):
            wrong += ", expected %s %s" % (items[position]["what"], describe(items[position]["words"]))
            if record["words"][0] == items[position]["words"][0]:
                differ = sum(1 for a, b in zip(record["words"], items[position]["words"]) if a != b)
                wrong += ", %d payload words differ" % differ
        reasons.append(wrong)
    for index, expected in enumerate(items):
        if counts[index] < expected["min"]:
            reasons.append("missing %s %s" % (expected["what"], describe(expected["words"])))
    return reasons


def judge(log, expected, label):
    failed = 0
    points = expected["points"]
    spans = []
    if not log.ended:
        print("FAIL %s: the bench did not finish (crash, assertion or watchdog)" % label)
        failed += 1
    for cycle, line in log.faults:
        if cycle is None:
            print("FAIL %s: %s" % (label, line))
            failed += 1
    for point in points:
        if point["start"] not in log.marks or point["end"] not in log.marks:
            print("FAIL %s %s: the bench never reached the end of this point" % (label, point["name"]))
            failed += 1
            if point["start"] in log.marks:
                spans.append((log.marks[point["start"]], float("inf")))
            continue
        start = log.marks[point["start"]]
        end = log.marks[point["end"]]
        spans.append((start, end))
        reasons = []
        others = [record for record in log.records
                  if start <= record["cycle"] < end and record["words"][0] & 0x7F not in point["channels"]]
        for record in others:
            if not absent_header(record):
                reasons.append("unexpected record %s at cycle %d" % (describe(record["words"]), record["cycle"]))
        segments = point["segments"]
        for index, segment in enumerate(segments):
            first = log.marks.get(segment["from"], start)
            last = log.marks.get(segments[index + 1]["from"], end) if index + 1 < len(segments) else end
            records = [record for record in log.records
                       if first <= record["cycle"] < last and record["words"][0] & 0x7F in point["channels"]]
            reasons += judge_segment(records, segment["items"])
        for cycle, line in log.faults:
            if cycle is not None and start <= cycle < end:
                reasons.append(line)
        notes = [line for cycle, line in log.notes if start <= cycle < end]
        if reasons:
            failed += 1
            print("FAIL %s %s:" % (label, point["name"]))
            for reason in reasons:
                print("    %s" % reason)
            for note in notes:
                print("    note: %s" % note)
        else:
            print("PASS %s %s" % (label, point["name"]))
    for record in log.records:
        if not any(start <= record["cycle"] < end for start, end in spans):
            print("FAIL %s: record %s at cycle %d outside every point" % (label, describe(record["words"]),
                                                                         record["cycle"]))
            failed += 1
    for cycle, line in log.faults:
        if cycle is not None and not any(start <= cycle < end for start, end in spans):
            print("FAIL %s: %s" % (label, line))
            failed += 1
    return failed


def main():
    parser = argparse.ArgumentParser(description="Judge a port bench log.")
    parser.add_argument("expected")
    parser.add_argument("log")
    parser.add_argument("label")
    arguments = parser.parse_args()
    with open(arguments.expected) as handle:
        expected = json.load(handle)
    failed = judge(Log(arguments.log), expected, arguments.label)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
