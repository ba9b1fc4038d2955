#!/usr/bin/env python3
import argparse
import re
import sys
import tomllib
from collections import namedtuple

UNITS_PS = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}

PORTS = ("core_clk", "net400_clk", "net200_clk", "rx_rate_ack", "rx_tvalid", "rx_tready",
         "noc_awvalid", "noc_awready", "noc_awid", "noc_wvalid", "noc_wready", "noc_bvalid", "noc_bready", "noc_bid",
         "evt_valid", "evt_ready", "evt_layer", "apb_psel", "apb_pwrite", "apb_paddr")

# handshakes at the core clock: kind, valid, ready, detail
CORE_HANDSHAKES = (("NoC AW handshake", "noc_awvalid", "noc_awready", "noc_awid"),
                   ("NoC W handshake", "noc_wvalid", "noc_wready", None),
                   ("NoC B handshake", "noc_bvalid", "noc_bready", "noc_bid"),
                   ("layer event", "evt_valid", "evt_ready", "evt_layer"))

PLURALS = {"APB access": "APB accesses"}

Event = namedtuple("Event", "start end kind text unknown")


class TraceError(Exception):
    pass


def binary_text(value, digits=0):
    if not re.fullmatch(r"[01]+", value):
        return value
    return f"0x{int(value, 2):0{digits}x}" if digits else str(int(value, 2))


class Trace:
    def __init__(self, path, scope):
        self.scope = scope
        self.codes = {}
        self.scale_ps = None
        self.end = None
        self.events = []
        self.core_edges = []
        self.net_edges = []
        self.access = None
        with open(path) as handle:
            self.tokens = handle.read().split()
        self.position = 0
        self.read_header()
        self.read_changes()

    def next_token(self):
        if self.position >= len(self.tokens):
            raise TraceError("ends inside its header or a value change")
        self.position += 1
        return self.tokens[self.position - 1]

    def section(self):
        words = []
        while (token := self.next_token()) != "$end":
            words.append(token)
        return words

    def read_header(self):
        scopes = []
        while (keyword := self.next_token()) != "$enddefinitions":
            if keyword == "$timescale":
                text = "".join(self.section())
                found = re.fullmatch(r"(1|10|100)(s|ms|us|ns|ps|fs)", text)
                if not found:
                    raise TraceError(f"timescale '{text}' not understood")
                self.scale_ps = int(found.group(1)) * UNITS_PS[found.group(2)]
            elif keyword == "$scope":
                words = self.section()
                if len(words) != 2:
                    raise TraceError(f"scope '{' '.join(words)}' not understood")
                scopes.append(words[1])
            elif keyword == "$upscope":
                self.section()
                if not scopes:
                    raise TraceError("upscope outside any scope")
                scopes.pop()
            elif keyword == "$var":
                words = self.section()
                if len(words) < 4:
                    raise TraceError(f"variable '{' '.join(words)}' not understood")
                self.codes.setdefault(words[2], []).append(".".join(scopes + [words[3]]))
            elif keyword in ("$date", "$version", "$comment"):
                self.section()
            else:
                raise TraceError(f"header keyword '{keyword}' not understood")
        self.section()
        if self.scale_ps is None:
            raise TraceError("no timescale")

        self.ports = {}
        prefix = self.scope + "."
        for code, names in self.codes.items():
            for name in names:
                if name.startswith(prefix) and name[len(prefix):] in PORTS:
                    self.ports[code] = name[len(prefix):]
        missing = [port for port in PORTS if port not in self.ports.values()]
        if missing:
            raise TraceError(f"ports missing under {self.scope}: {', '.join(missing)}")

    def read_changes(self):
        values = {port: "x" for port in PORTS}
        time = None
        changes = {}
        while self.position < len(self.tokens):
            token = self.next_token()
            if token.startswith("#"):
                if not re.fullmatch(r"#\d+", token):
                    raise TraceError(f"time '{token}' not understood")
                if time is not None:
                    if int(token[1:]) < time:
                        raise TraceError(f"time goes back from {time} to {token[1:]}")
                    self.step(time, values, changes)
                time = int(token[1:])
                changes = {}
                continue
            if token in ("$dumpvars", "$dumpall", "$dumpon", "$dumpoff", "$end"):
                continue
            if token == "$comment":
                self.section()
                continue
            if token[0] in "01xXzZ":
                value, code = token[0].lower(), token[1:]
            elif token[0] in "bBrRsS":
                value, code = token[1:].lower(), self.next_token()
            else:
                raise TraceError(f"value change '{token}' not understood")
            if code not in self.codes:
                raise TraceError(f"value change of undeclared code '{code}'")
            if time is None:
                raise TraceError("value change ahead of the first time")
            if code in self.ports:
                changes[self.ports[code]] = value
        if time is None:
            raise TraceError("holds no time")
        self.step(time, values, changes)
        self.end = time
        if self.access:
            self.close_access(time)

    def step(self, time, values, changes):
        # handshakes are judged on the values ahead of the edge, as a flop takes them
        if values["core_clk"] == "0" and changes.get("core_clk") == "1":
            self.core_edges.append(time)
            for kind, valid, ready, detail in CORE_HANDSHAKES:
                text = f"{kind} ({detail} {binary_text(values[detail])})" if detail else kind
                self.handshake(time, kind, values[valid], values[ready], text)

        # The stream counts on the MAC clock that rx_rate_ack names, and on both while it is unknown.
        for clock, acknowledge in (("net400_clk", "1"), ("net200_clk", "0")):
            if values[clock] == "0" and changes.get(clock) == "1" and values["rx_rate_ack"] in (acknowledge, "x", "z"):
                self.net_edges.append(time)
                self.handshake(time, "stream beat", values["rx_tvalid"], values["rx_tready"], f"stream beat on {clock}")

        selected = values["apb_psel"] != "0"
        values.update(changes)
        if values["apb_psel"] != "0" and not self.access:
            self.access = (time, values["apb_pwrite"], values["apb_paddr"], values["apb_psel"])
        elif values["apb_psel"] == "0" and selected and self.access:
            self.close_access(time)

    def handshake(self, time, kind, valid, ready, text):
        if valid == "0" or ready == "0":
            return
        unknown = not (valid == "1" and ready == "1")
        if unknown:
            text += f" unknown (valid {valid}, ready {ready})"
        self.events.append(Event(time, time, kind, text, unknown))

    def close_access(self, time):
        start, write, address, select = self.access
        direction = {"1": "write", "0": "read"}.get(write, f"access with PWRITE {write}")
        text = f"APB {direction} of {binary_text(address, 3)}, PSEL high until {time * self.scale_ps / 1e3:.3f} ns"
        self.events.append(Event(start, time, "APB access", text, select != "1"))
        self.access = None


def window_from_config(path):
    with open(path, "rb") as handle:
        power = tomllib.load(handle).get("power")
    if not isinstance(power, dict):
        raise TraceError("no [power] table")
    window = []
    for key in ("from_ns", "to_ns"):
        value = power.get(key)
        if isinstance(value, bool) or not isinstance(value, (int, float)):
            raise TraceError(f"[power] {key} is {value!r}, not a time in ns")
        window.append(float(value))
    return window


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("trace", help="value-change dump of the workload run")
    parser.add_argument("--config", default="signoff/kvx_rx_fast_idle.toml")
    parser.add_argument("--window", nargs=2, type=float, metavar=("FROM_NS", "TO_NS"),
                        help="in place of the configuration's window")
    parser.add_argument("--scope", default="kvx_rx_tb.dut")
    parser.add_argument("--period-ns", type=float, help="core clock period of the run, held within 1%%")
    arguments = parser.parse_args()

    if arguments.window:
        start, stop = arguments.window
        print(f"window: {start:.3f} to {stop:.3f} ns (given)")
    else:
        try:
            start, stop = window_from_config(arguments.config)
        except (OSError, TraceError, tomllib.TOMLDecodeError) as error:
            print(f"problem: configuration {arguments.config}: {error}")
            print("IDLE TRACE FAIL")
            return 1
        print(f"window: {start:.3f} to {stop:.3f} ns ({arguments.config} [power])")
    try:
        trace = Trace(arguments.trace, arguments.scope)
    except (OSError, TraceError, UnicodeDecodeError) as error:
        print(f"problem: trace {arguments.trace}: {error}")
        print("IDLE TRACE FAIL")
        return 1

    problems = []
    ns = trace.scale_ps / 1e3
    end = trace.end * ns
    print(f"trace: {arguments.trace}, 0.000 to {end:.3f} ns")
    if len(trace.core_edges) > 1:
        gaps = sorted(later - earlier for earlier, later in zip(trace.core_edges, trace.core_edges[1:]))
        period = gaps[len(gaps) // 2] * ns
        print(f"core clock period: {period:.3f} ns")
        if arguments.period_ns and abs(period - arguments.period_ns) > 0.01 * arguments.period_ns:
            problems.append(f"core clock period {period:.3f} ns, expected {arguments.period_ns:.3f} ns")
    else:
        problems.append("core clock never rises in the trace")

    # window
    if not 0 <= start < stop <= end:
        problems.append(f"window {start:.3f} to {stop:.3f} ns is not inside the trace (0.000 to {end:.3f} ns)")
    core_edges = sum(1 for time in trace.core_edges if start <= time * ns <= stop)
    net_edges = sum(1 for time in trace.net_edges if start <= time * ns <= stop)
    print(f"rising edges in the window: {core_edges} core clock, {net_edges} net clock")
    if core_edges == 0:
        problems.append("no core clock edge in the window")
    if net_edges == 0:
        problems.append("no net clock edge in the window")

    # events in and around it
    inside = sorted(event for event in trace.events if event.start * ns <= stop and event.end * ns >= start)
    before = [event for event in trace.events if event.end * ns < start]
    after = [event for event in trace.events if event.start * ns > stop]
    if before:
        last = max(before, key=lambda event: event.end)
        print(f"last event before: {last.start * ns:.3f} ns {last.text}, "
              f"{start - last.end * ns:.3f} ns ahead of the window")
    if after:
        first = min(after, key=lambda event: event.start)
        print(f"first event after: {first.start * ns:.3f} ns {first.text}, "
              f"{first.start * ns - stop:.3f} ns after the window")
    print(f"events in the window: {len(inside)}")
    for event in inside[:40]:
        print(f"  {event.start * ns:.3f} ns {event.text}")
    if len(inside) > 40:
        print(f"  and {len(inside) - 40} more")

    for kind in sorted({event.kind for event in inside}):
        count = sum(1 for event in inside if event.kind == kind)
        unknown = sum(1 for event in inside if event.kind == kind and event.unknown)
        name = kind if count == 1 else PLURALS.get(kind, kind + "s")
        problems.append(f"{count} {name} in the window" + (f", {unknown} of them unknown" if unknown else ""))

    for problem in problems:
        print(f"problem: {problem}")
    print("IDLE TRACE " + ("FAIL" if problems else "PASS"))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
