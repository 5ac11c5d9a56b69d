#!/usr/bin/env python3
import argparse
import csv
import re
import sys

HELPER = "/opt/signoff/sdc.tcl"

COMMANDS = {
    "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_clock_latency", "set_clock_transition",
    "set_clock_groups", "set_propagated_clock", "set_case_analysis", "set_driving_cell", "set_drive",
    "set_input_transition", "set_load", "set_timing_derate", "set_input_delay", "set_output_delay",
    "set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path", "set_disable_timing",
    "set_max_transition", "set_max_capacitance", "set_max_fanout", "group_path",
}
QUERIES = {
    "get_ports", "get_pins", "get_cells", "get_nets", "get_clocks", "get_lib_cells", "get_lib_pins",
    "all_inputs", "all_outputs", "all_clocks", "all_registers",
}
DELAY_COMMANDS = {"set_input_delay", "set_output_delay"}
DELAY_FLAGS = {"-max", "-min", "-rise", "-fall", "-add_delay", "-clock_fall", "-level_sensitive",
               "-network_latency_included", "-source_latency_included"}
DELAY_VALUES = {"-clock", "-reference_pin"}


class SdcError(Exception):
    pass


def split_commands(text):
    """(line, text) of each command or comment, and (line, None) for a blank line."""
    commands, line, index, line_start = [], 1, 0, 0
    while index < len(text):
        char = text[index]
        if char == "\n":
            if not text[line_start:index].strip():
                commands.append((line, None))
            line += 1
            index += 1
            line_start = index
            continue
        if char in " \t;":
            index += 1
            continue
        start, start_line, depth = index, line, 0
        if char == "#":
            while index < len(text) and not (text[index] == "\n" and text[index - 1] != "\\"):
                index += 1
            commands.append((start_line, text[start:index]))
            continue
        quoted = False
        while index < len(text):
            char = text[index]
            if char == "\\":
                index += 2
                continue
            if char == '"' and depth == 0:
                quoted = not quoted
            elif not quoted and char in "{[":
                depth += 1
            elif not quoted and char in "}]":
                depth -= 1
                if depth < 0:
                    raise SdcError(f"line {line}: unbalanced '{char}'")
            elif char == "\n":
                if depth == 0 and not quoted:
                    break
                line += 1
                line_start = index + 1
            elif char == ";" and depth == 0 and not quoted:
                break
            index += 1
        if depth or quoted:
            raise SdcError(f"line {start_line}: command never closed")
        commands.append((start_line, text[start:index].strip()))
    return commands


def split_words(command):
    words, index = [], 0
    while index < len(command):
        if command[index].isspace():
            index += 1
            continue
        start, depth = index, 0
        while index < len(command):
            char = command[index]
            if char == "\\":
                index += 2
                continue
            if char in "{[":
                depth += 1
            elif char in "}]":
                depth -= 1
            elif char.isspace() and depth == 0:
                break
            index += 1
        words.append(command[start:index])
    return words


def is_number(word):
    try:
        float(word)
    except ValueError:
        return False
    return True


class Converter:
    def __init__(self, arrivals, corner):
        self.arrivals = arrivals
        self.corner = corner
        self.helper = False
        self.collections = {}
        self.references = {}

    def query(self, word, line):
        """A bracketed object query, with its variables replaced; nothing else may stand in brackets."""
        inner = split_words(word[1:-1])
        if not inner:
            raise SdcError(f"line {line}: empty brackets")
        if inner[0] not in QUERIES:
            raise SdcError(f"line {line}: '{inner[0]}' is no SDC object query, and plain SDC cannot carry it")
        return "[" + " ".join(self.word(part, line) for part in inner) + "]"

    def word(self, word, line):
        if word.startswith("{"):
            return word
        if word.startswith("["):
            if not word.endswith("]"):
                raise SdcError(f"line {line}: '{word}' mixes a command with text")
            return self.query(word, line)
        if word.startswith("$"):
            name = word[1:]
            if name in self.references:
                raise SdcError(f"line {line}: ${name} holds clock words and is used only as {{*}}${name}")
            if name not in self.collections:
                raise SdcError(f"line {line}: ${name} is not set")
            return self.collections[name]
        if "$" in word or "[" in word:
            raise SdcError(f"line {line}: '{word}' substitutes within a word")
        return word

    def assign(self, words, line):
        if len(words) != 3:
            raise SdcError(f"line {line}: set takes a name and a value")
        name, value = words[1], words[2]
        if value.startswith("[") and value.endswith("]"):
            inner = split_words(value[1:-1])
            if inner and inner[0] == "at_mean_arrival":
                if not self.helper:
                    raise SdcError(f"line {line}: at_mean_arrival before {HELPER} is sourced")
                if len(inner) != 2:
                    raise SdcError(f"line {line}: at_mean_arrival takes one clock")
                clock = inner[1]
                if clock not in self.arrivals:
                    raise SdcError(f"line {line}: no measured arrival of clock {clock}")
                self.references[name] = clock
                return self.arrival_note(clock)
        self.collections[name] = self.word(value, line)
        return []

    def arrival_note(self, clock):
        row = self.arrivals[clock]
        return [
            f"# {clock} reaches its registers at {row['mean']} ps on average at {self.corner}. Its port budgets",
            f"# count from {row['reference_pin']}, the register nearest that mean,",
            f"# which {clock} reaches at {row['early']} ps early and {row['late']} ps late. Each -max delay below adds",
            "# the late arrival to the budget at an input and subtracts it at an output, and each -min delay the early one.",
        ]

    def delay(self, words, line):
        command, clock, flags, values, positional = words[0], None, [], [], []
        index = 1
        while index < len(words):
            word = words[index]
            if word.startswith("{*}$"):
                name = word[4:]
                if name not in self.references:
                    raise SdcError(f"line {line}: {word} expands no at_mean_arrival result")
                if clock is not None:
                    raise SdcError(f"line {line}: two clocks for one delay")
                clock = self.references[name]
            elif word.startswith("{*}"):
                raise SdcError(f"line {line}: {word} expands something other than an at_mean_arrival result")
            elif word in DELAY_FLAGS:
                flags.append(word)
            elif word in DELAY_VALUES:
                if index + 1 == len(words):
                    raise SdcError(f"line {line}: {word} without a value")
                if word == "-reference_pin":
                    raise SdcError(f"line {line}: a -reference_pin of the source cannot be written as a number")
                values += [word, self.word(words[index + 1], line)]
                index += 1
            elif word.startswith("-") and not is_number(word):
                raise SdcError(f"line {line}: {command} option {word} is not read")
            else:
                positional.append(word)
            index += 1
        if clock is None:
            return [" ".join([command] + values + flags + [self.word(word, line) for word in positional])]
        if len(positional) != 2 or not is_number(positional[0]):
            raise SdcError(f"line {line}: {command} needs a numeric delay and its objects")
        budget = float(positional[0])
        objects = self.word(positional[1], line)
        row = self.arrivals[clock]
        sides = [flag for flag in ("-max", "-min") if flag in flags] or ["-max", "-min"]
        others = [flag for flag in flags if flag not in ("-max", "-min")]
        lines = []
        for side in sides:
            arrival = float(row["late"] if side == "-max" else row["early"])
            value = budget + arrival if command == "set_input_delay" else budget - arrival
            lines.append(" ".join([command, "-clock", clock] + values + others + [side, f"{value:.3f}", objects]))
        return lines

    def command(self, words, line):
        name = words[0]
        if name == "source":
            if words[1:] != [HELPER]:
                raise SdcError(f"line {line}: only {HELPER} may be sourced, and it is left out")
            self.helper = True
            return []
        if name == "set":
            return self.assign(words, line)
        if name not in COMMANDS:
            raise SdcError(f"line {line}: unknown command '{name}'")
        if name in DELAY_COMMANDS:
            return self.delay(words, line)
        if any(word.startswith("{*}") for word in words):
            raise SdcError(f"line {line}: {name} takes no expanded words")
        return [" ".join([name] + [self.word(word, line) for word in words[1:]])]


def read_arrivals(path, mode, corner):
    arrivals = {}
    with open(path, newline="") as table:
        reader = csv.DictReader(table, delimiter="\t")
        expected = ["mode", "corner", "clock", "mean", "reference_pin", "early", "late"]
        if reader.fieldnames != expected:
            raise SdcError(f"{path}: columns {reader.fieldnames}, expected {expected}")
        for row in reader:
            if row["mode"] != mode or row["corner"] != corner:
                raise SdcError(f"{path}: a row of {row['mode']} at {row['corner']}, expected {mode} at {corner}")
            if not all(is_number(row[key]) for key in ("mean", "early", "late")):
                raise SdcError(f"{path}: unreadable times for {row['clock']}")
            arrivals[row["clock"]] = row
    if not arrivals:
        raise SdcError(f"{path}: no clock")
    return arrivals


def convert(source, arrivals, mode, corner):
    converter = Converter(arrivals, corner.upper())
    out = []
    for line, body in split_commands(source):
        if body is None:
            if out and out[-1] != "":
                out.append("")
        elif body.startswith("#"):
            out.append(body)
        else:
            out += converter.command(split_words(body), line)
    unused = set(arrivals) - set(converter.references.values())
    if not converter.references:
        raise SdcError("no at_mean_arrival in the source, so nothing counts from a measured arrival")
    return out, sorted(unused)


def handoff_source(text, release, extra):
    """The source with the case analysis on each released port left out and the hand-off lines appended."""
    for port in release:
        pattern = r"^[ \t]*set_case_analysis[ \t]+\S+[ \t]+\[get_ports[ \t]+\{?" + re.escape(port) + r"\}?\][ \t]*$"
        text, count = re.subn(pattern, f"# the hand-off leaves out the case analysis on {port} and times it instead (see the end of this file)", text, flags=re.M)
        if count != 1:
            raise SdcError(f"{count} case analyses on port {port}, expected one")
    for path in extra:
        with open(path) as lines:
            text = text.rstrip("\n") + "\n\n" + lines.read()
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True, help="source constraints of the mode")
    parser.add_argument("--release", action="append", default=[], metavar="PORT",
                        help="port whose case analysis the hand-off leaves out")
    parser.add_argument("--extra", action="append", default=[], metavar="FILE",
                        help="hand-off constraints appended to the source")
    parser.add_argument("--source-out", help="write the hand-off source, helper calls kept, and stop")
    parser.add_argument("--arrivals", help="clock arrivals of the mode and corner (TSV)")
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner")
    parser.add_argument("--out")
    args = parser.parse_args()

    inputs = " and ".join([args.sdc] + args.extra)
    try:
        with open(args.sdc) as source:
            text = handoff_source(source.read(), args.release, args.extra)
        if args.source_out:
            head = f"# Generated by scripts/plain_sdc.py from {inputs}, mode {args.mode}.\n"
            with open(args.source_out, "w") as out:
                out.write(head + text)
            print(f"hand-off source {args.source_out}")
            return
        if not (args.arrivals and args.corner and args.out):
            raise SdcError("--arrivals, --corner and --out are needed for a plain SDC")
        arrivals = read_arrivals(args.arrivals, args.mode, args.corner)
        lines, unused = convert(text, arrivals, args.mode, args.corner)
    except (OSError, SdcError) as error:
        sys.exit(f"FAIL plain SDC {args.sdc}: {error}")

    head = [
        f"# Generated by scripts/plain_sdc.py from {inputs} and the clock arrivals in {args.arrivals},",
        f"# mode {args.mode} at corner {args.corner.upper()}. Rebuild it with make views rather than editing it.",
        "",
    ]
    with open(args.out, "w") as out:
        out.write("\n".join(head + lines).rstrip("\n") + "\n")
    note = f", {', '.join(unused)} measured but unused" if unused else ""
    print(f"plain SDC {args.out}: {len(lines)} lines{note}")


if __name__ == "__main__":
    main()
