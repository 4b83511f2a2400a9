#!/usr/bin/env python3
"""Continuation trace of the periodic flits of a sizes run, from its value dump"""

import argparse
import collections
import sys

SCOPE = "lzc_tb.dut"
SIGNALS = {
    "clock": "core_clk",
    # candidate stage at +4 and +5
    "table_valid": "u_tx_candidate.table_valid",
    "table_pos": "u_tx_candidate.table_pos",
    "table_index": "u_tx_candidate.table_index",
    "legal": "u_tx_candidate.legal",
    "distance": "u_tx_candidate.distance",
    "start": "u_tx_candidate.start",
    "upper": "u_tx_candidate.upper",
    "found_valid": "u_tx_candidate.found_valid",
    "found_pos": "u_tx_candidate.found_pos",
    "continue_valid": "u_tx_candidate.continue_valid",
    "continue_dist": "u_tx_candidate.continue_dist",
    "stale": "u_tx_candidate.stale",
    "use_continue": "u_tx_candidate.use_continue",
    "new_valid": "u_tx_candidate.new_valid",
    "new_dist": "u_tx_candidate.new_dist",
    "new_whole": "u_tx_candidate.new_whole",
    "next_valid": "u_tx_candidate.next_valid",
    "next_dist": "u_tx_candidate.next_dist",
    # compare
    "ver_valid": "u_tx_verify.ver_valid",
    "ver_pos": "u_tx_verify.ver_pos",
    "ver_first": "u_tx_verify.ver_first",
    "ver_data": "u_tx_verify.ver_data",
    "ver_cand_valid": "u_tx_verify.ver_cand_valid",
    "ver_cand_dist": "u_tx_verify.ver_cand_dist",
    "ver_cand_match": "u_tx_verify.ver_cand_match",
    # packer stage B and the flit decision
    "b_valid": "u_tx_packer.b_valid",
    "b_chosen": "u_tx_packer.b_chosen",
    "b_cont": "u_tx_packer.b_cont",
    "b_dist": "u_tx_packer.b_dist",
    "b_length": "u_tx_packer.b_length",
    "token_length": "u_tx_packer.token_length",
    "pk_valid": "u_tx_packer.pk_valid",
    "pk_compressed": "u_tx_packer.pk_compressed",
    "pk_beats": "u_tx_packer.pk_beats",
}


# signals read as one number; the others are read field by field
SCALARS = {"clock", "table_valid", "table_pos", "found_valid", "found_pos", "continue_valid", "continue_dist",
           "stale", "use_continue", "next_valid", "next_dist", "ver_valid", "ver_pos", "ver_first", "ver_data",
           "b_valid", "b_chosen", "b_cont", "b_dist", "b_length", "token_length", "pk_valid", "pk_compressed",
           "pk_beats"}


def read_header(handle):
    """Map the identifier codes of the dump to the signals wanted."""
    wanted = {SCOPE + "." + path: name for name, path in SIGNALS.items()}
    codes = collections.defaultdict(list)
    scope = []
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var":
            path = ".".join(scope + [words[4]])
            if path in wanted:
                codes[words[3]].append((wanted[path], int(words[2])))
        elif words[0] == "$enddefinitions":
            break
    found = {name for names in codes.values() for name, _ in names}
    missing = sorted(set(SIGNALS) - found)
    if missing:
        sys.exit("trace_periodic: not in the dump: " + " ".join(missing))
    return codes


class Bits:
    """A value of the dump, whose fields may be known where the rest is not"""

    def __init__(self, text, width):
        text = text.lower()
        pad = text[0] if text[0] in "xz" else "0"
        self.text = text.rjust(width, pad)

    def field(self, index, width):
        """Return field index of the given width as an integer, or None if a bit is unknown."""
        end = len(self.text) - index * width
        part = self.text[max(end - width, 0):end]
        if not part or "x" in part or "z" in part:
            return None
        return int(part, 2)


def field(bits, index, width):
    return None if bits is None else bits.field(index, width)


def whole(bits):
    return None if bits is None else bits.field(0, len(bits.text))


def samples(handle, codes):
    """Yield the settled values before each falling edge of the core clock, with the cycle."""
    state = {name: None for name in SIGNALS}
    block = []
    cycle = 0
    for line in handle:
        if line[0] == "#":
            clock = [whole(new) for name, new in block if name == "clock"]
            if clock and clock[-1] == 0:
                yield cycle, {name: whole(bits) if name in SCALARS else bits for name, bits in state.items()}
            for name, new in block:
                if name == "clock" and whole(new) == 1 and whole(state["clock"]) == 0:
                    cycle += 1
                state[name] = new
            block = []
            continue
        if line[0] in "bB":
            bits, code = line[1:].split()
        elif line[0] in "01xXzZ":
            bits, code = line[0], line[1:].strip()
        else:
            continue
        for name, width in codes.get(code, ()):
            block.append((name, Bits(bits, width)))


def trace(handle, codes):
    """Follow every beat through the candidate stage, the compare and the packer."""
    hits = collections.defaultdict(collections.deque)
    choices = collections.defaultdict(collections.deque)
    beats = []
    flits = []
    tokens = collections.deque()
    for cycle, s in samples(handle, codes):
        if s["table_valid"]:
            banks = []
            for b in range(8):
                if field(s["legal"], b, 1):
                    shift = field(s["start"], b, 11) & 7
                    banks.append({"bank": b, "index": field(s["table_index"], b, 4) - 3,
                                  "distance": field(s["distance"], b, 16),
                                  "reaches": shift == 0 or bool(field(s["upper"], b, 1))})
            banks.sort(key=lambda c: c["index"])
            hits[s["table_pos"]].append(banks)
        if s["found_valid"]:
            new = [{"distance": field(s["new_dist"], r, 11), "reaches": bool(field(s["new_whole"], r, 1))}
                   for r in range(4) if field(s["new_valid"], r, 1)]
            choices[s["found_pos"]].append({
                "cycle": cycle, "in_use": bool(s["use_continue"]), "stale": bool(s["stale"]),
                "held": s["continue_dist"] if s["continue_valid"] else None, "new": new,
                "next": s["next_dist"] if s["next_valid"] else None})
        if s["ver_valid"]:
            pos = s["ver_pos"]
            beat = {"pos": pos, "first": bool(s["ver_first"]), "data": s["ver_data"],
                    "hits": hits[pos].popleft() if hits[pos] else [],
                    "choice": choices[pos].popleft() if choices[pos] else None,
                    "compared": [(field(s["ver_cand_dist"], c, 11), field(s["ver_cand_match"], c, 16))
                                 for c in range(4) if field(s["ver_cand_valid"], c, 1)]}
            beats.append(beat)
            tokens.append(beat)
            if beat["first"]:
                flits.append({"beats": [beat]})
            elif flits:
                flits[-1]["beats"].append(beat)
        if s["b_valid"] and tokens:
            beat = tokens.popleft()
            beat["token"] = {"copy": bool(s["b_chosen"]), "continued": bool(s["b_cont"]),
                             "distance": s["b_dist"], "length": s["b_length"], "bytes": s["token_length"]}
        if s["pk_valid"]:
            for flit in flits:
                if "link_beats" not in flit:
                    flit["link_beats"] = s["pk_beats"] + 1 if s["pk_compressed"] else 0
                    flit["cycle"] = cycle
                    break
    return flits


def flit_bytes(flit):
    data = b""
    for beat in flit["beats"]:
        data += beat["data"].to_bytes(16, "little")
    return data


def smallest_period(data):
    for period in range(1, len(data)):
        if all(data[i] == data[i + period] for i in range(len(data) - period)):
            return period
    return None


def describe_beat(beat):
    choice = beat["choice"] or {}
    in_use = choice.get("in_use", False)
    read = 2 if in_use else 4
    ranked = []
    for rank, hit in enumerate(beat["hits"]):
        mark = "*" if hit["reaches"] else ""
        text = "%d/%d%s@%d" % (hit["index"], hit["distance"], mark, hit["bank"])
        ranked.append(text if rank < read else "(" + text + ")")
    first_reach = next((rank for rank, hit in enumerate(beat["hits"]) if hit["reaches"]), None)
    token = beat.get("token", {})
    if token.get("copy"):
        kind = "continued" if token["continued"] else "copy"
        copy = "%s d %d, %d bytes copied" % (kind, token["distance"], token["length"])
    else:
        copy = "literal"
    held = "continuation d %s%s%s" % (choice.get("held"), " in use" if in_use else "",
                                     " refused" if choice.get("stale") else "") if choice.get("held") is not None else "no continuation"
    return ("  pos %5d  cycle %5d  %s; hits %s; first reaching hit at rank %s; hands on %s; %s, token %s bytes" %
            (beat["pos"], choice.get("cycle", -1), held, " ".join(ranked) or "none",
             "none" if first_reach is None else first_reach, "d %d" % choice["next"] if choice.get("next") is not None else "none", copy,
             token.get("bytes")))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("dump", help="value dump of the sizes run, with every signal of lzc_tb.dut")
    parser.add_argument("--period", type=int, default=23)
    args = parser.parse_args()

    print("trace_periodic: reading %s" % args.dump, file=sys.stderr, flush=True)
    with open(args.dump) as handle:
        codes = read_header(handle)
        flits = trace(handle, codes)
    print("trace_periodic: %d flits traced" % len(flits), file=sys.stderr, flush=True)

    # take the plain periodic phase, not the later one of two complement byte values
    run = []
    for flit in flits:
        data = flit_bytes(flit)
        if len(data) == 64 and smallest_period(data) == args.period and len(set(data)) > 2:
            if run and flit["beats"][0]["pos"] != (run[-1]["beats"][0]["pos"] + 64) % 65536:
                break
            run.append(flit)
    if not run:
        sys.exit("trace_periodic: no flit of period %d" % args.period)
    warm = (args.period + 64 + 63) // 64

    # list each flit and its beats
    judged = run[warm:]
    for number, flit in enumerate(run):
        role = "warm-up" if number < warm else "judged"
        sizes = "+".join(str(beat.get("token", {}).get("bytes")) for beat in flit["beats"])
        print("flit at %d (%s): %s token bytes, %s link beats" %
              (flit["beats"][0]["pos"], role, sizes, flit.get("link_beats")))
        for beat in flit["beats"]:
            print(describe_beat(beat))

    # sum up the judged flits
    one_beat = sum(flit.get("link_beats") == 1 for flit in judged)
    beats = [beat for flit in judged for beat in flit["beats"]]
    in_use = sum(bool(beat["choice"] and beat["choice"]["in_use"]) for beat in beats)
    ranks = collections.Counter()
    for beat in beats:
        ranks[next((rank for rank, hit in enumerate(beat["hits"]) if hit["reaches"]), None)] += 1
    print("period %d: %d of %d judged flits in one link beat (%.3f)" %
          (args.period, one_beat, len(judged), one_beat / len(judged)))
    print("period %d: continuation in use in %d of %d beats" % (args.period, in_use, len(beats)))
    print("period %d: rank of the first hit that reaches byte 15, by beats: %s" %
          (args.period, ", ".join("%s: %d" % ("none" if rank is None else rank, count)
                                  for rank, count in sorted(ranks.items(), key=lambda item: (item[0] is None, item[0] or 0)))))


if __name__ == "__main__":
    main()
