#!/usr/bin/env python3
"""Assembler for the protocol core's microprogram.

Usage: python3 ucode/ucasm.py ucode/receive.uc -o ucode/receive.hex [--listing FILE]

The output is a $readmemh image of the 256-word control store, one 64-bit word per
line with word 0 first, behind one comment line. The word layout and the operand
codes follow rtl/pcore_pkg.sv, and the syntax and hazard rules are described in
doc/microcode.rst.
"""

import argparse
import re
import sys

WORDS = 256

# Microword fields: name -> (low bit, width)
FIELDS = {
    "src_a": (58, 6),
    "src_b": (52, 6),
    "dest": (46, 6),
    "alu": (43, 3),
    "invert": (42, 1),
    "test": (38, 4),
    "flag": (36, 2),
    "branch": (35, 1),
    "target": (27, 8),
    "special": (24, 3),
    "action": (20, 4),
    "immediate": (0, 16),
}

OPERANDS = {
    "zero": 0,
    "id0": 1, "id1": 2, "id2": 3, "seq": 4, "ack": 5, "len": 6, "window": 7,
    "flags": 8, "handle": 9,
    "rcv_nxt": 10, "snd_una": 11, "ctx2": 12, "ctx3": 13, "hold_start": 14,
    "ctx5": 15, "seg_count": 16, "last_time": 17,
    "snd_wnd": 18, "drop_count": 19, "rcv_wnd": 20, "state": 21, "hold_valid": 22,
    "hold_len": 23, "hold_link": 24, "hold_link_valid": 25, "ctx_spare": 26,
    "time": 27,
}
IMMEDIATE = 28
for _k in range(8):
    OPERANDS["s%d" % _k] = 32 + _k

WRITABLE = set(range(10, 27)) | set(range(32, 40))

# Context words and the sub-fields that share them
WORD_OF = {10: 0, 11: 1, 12: 2, 13: 3, 14: 4, 15: 5, 16: 6, 17: 7,
           18: 2, 19: 2, 20: 3, 21: 3, 22: 3, 23: 5, 24: 5, 25: 5, 26: 3}
WHOLE_WORD = {12, 13, 15}
HOLD_WORDS = {3, 4, 5}

ALU = {"add": 0, "sub": 1, "and": 2, "or": 3, "xor": 4, "andn": 5, "mov": 6}
ALU_PASS_A = 6

TESTS = {"hit": 1, "parity": 2, "fin": 3, "syn": 4, "rst": 5, "ack": 6,
         "established": 7, "close_wait": 8, "open": 9, "len_zero": 10,
         "hold": 11, "pool_fail": 12}
# Fields that each test reads from the context
TEST_READS = {"established": 21, "close_wait": 21, "open": 21, "hold": 22}
FLAGS = {"zero": 1, "positive": 2, "below": 3}

SPECIALS = {"absorb": 1, "store": 2, "release": 3, "finish": 4}
ACTIONS = {"deliver": 0, "stored": 1, "duplicate": 2, "ack_only": 3, "fin": 4,
           "reset": 5, "drop_window": 6, "drop_pool": 7, "drop_state": 8,
           "miss": 9, "parity": 10}


class AsmError(Exception):
    pass


def aliases(a, b):
    """True when two operand codes cover some of the same context or scratch bits."""
    if a == b:
        return True
    if a not in WORD_OF or b not in WORD_OF:
        return False
    if WORD_OF[a] != WORD_OF[b]:
        return False
    return a in WHOLE_WORD or b in WHOLE_WORD


class Word:
    def __init__(self, line_number, text):
        self.line_number = line_number
        self.text = text
        self.fields = {name: 0 for name in FIELDS}
        self.reads = []
        self.immediate = None
        self.target_label = None
        self.has_alu = False
        self.has_condition = False
        self.test_name = None
        self.predicated = False
        self.redirects_always = False

    @property
    def dest(self):
        return self.fields["dest"]

    def encode(self):
        value = 0
        for name, (low, width) in FIELDS.items():
            field = self.fields[name]
            if field < 0 or field >= (1 << width):
                raise AsmError("field %s out of range" % name)
            value |= field << low
        return value


def operand(word, token, allow_immediate=True):
    token = token.strip()
    if token in OPERANDS:
        code = OPERANDS[token]
        word.reads.append(code)
        return code
    if allow_immediate and re.fullmatch(r"(0x[0-9a-fA-F]+|\d+)", token):
        value = int(token, 0)
        if value >= 1 << 16:
            raise AsmError("immediate %s does not fit in 16 bits" % token)
        if word.immediate is not None and word.immediate != value:
            raise AsmError("two different immediates in one word")
        word.immediate = value
        word.fields["immediate"] = value
        return IMMEDIATE
    raise AsmError("unknown operand '%s'" % token)


def destination(token):
    token = token.strip()
    if token == "-":
        return 0
    if token not in OPERANDS or OPERANDS[token] not in WRITABLE:
        raise AsmError("'%s' cannot be written" % token)
    return OPERANDS[token]


def parse_alu(word, mnemonic, args):
    if word.has_alu:
        raise AsmError("two ALU operations in one word")
    word.has_alu = True
    if mnemonic == "nop":
        if args:
            raise AsmError("nop takes no operands")
        return
    if mnemonic == "cmp":
        if len(args) != 2:
            raise AsmError("cmp takes two operands")
        word.fields["alu"] = ALU["sub"]
        word.fields["src_a"] = operand(word, args[0])
        word.fields["src_b"] = operand(word, args[1])
        return
    if mnemonic == "mov":
        if len(args) not in (2, 3):
            raise AsmError("mov takes a destination, a source and an optional compare operand")
        word.fields["alu"] = ALU_PASS_A
        word.fields["dest"] = destination(args[0])
        word.fields["src_a"] = operand(word, args[1])
        if len(args) == 3:
            word.fields["src_b"] = operand(word, args[2])
        return
    if len(args) != 3:
        raise AsmError("%s takes three operands" % mnemonic)
    word.fields["alu"] = ALU[mnemonic]
    word.fields["dest"] = destination(args[0])
    word.fields["src_a"] = operand(word, args[1])
    word.fields["src_b"] = operand(word, args[2])


def parse_condition(word, text):
    text = text.strip()
    invert = text.startswith("!")
    if invert:
        text = text[1:]
    test = 0
    flag = 0
    for term in text.split("&"):
        term = term.strip()
        if term in TESTS and test == 0:
            test = TESTS[term]
            word.test_name = term
        elif term in FLAGS and flag == 0:
            flag = FLAGS[term]
        else:
            raise AsmError("bad condition term '%s'" % term)
    word.fields["invert"] = int(invert)
    word.fields["test"] = test
    word.fields["flag"] = flag


def parse_part(word, part):
    match = re.fullmatch(r"(\w+)\s*(.*)", part.strip())
    if not match:
        raise AsmError("cannot read '%s'" % part)
    mnemonic, rest = match.group(1), match.group(2).strip()
    if mnemonic in ALU or mnemonic in ("cmp", "nop"):
        args = [arg for arg in rest.split(",")] if rest else []
        parse_alu(word, mnemonic, args)
    elif mnemonic in ("br", "if"):
        if word.has_condition:
            raise AsmError("two conditions in one word")
        word.has_condition = True
        if mnemonic == "br":
            condition, _, label = rest.rpartition(",")
            if not condition:
                raise AsmError("br needs a condition and a label")
            parse_condition(word, condition)
            word.fields["branch"] = 1
            word.target_label = label.strip()
        else:
            parse_condition(word, rest)
            word.predicated = True
    elif mnemonic in SPECIALS:
        if word.fields["special"]:
            raise AsmError("two special operations in one word")
        word.fields["special"] = SPECIALS[mnemonic]
        word.redirects_always = True
        if mnemonic == "finish":
            if rest not in ACTIONS:
                raise AsmError("unknown action '%s'" % rest)
            word.fields["action"] = ACTIONS[rest]
        else:
            if not rest:
                raise AsmError("%s needs the label to continue at" % mnemonic)
            word.target_label = rest
    else:
        raise AsmError("unknown operation '%s'" % mnemonic)


def check_word(word):
    special = word.fields["special"]
    if special and word.fields["branch"]:
        raise AsmError("a special operation cannot also branch")
    if special and word.predicated:
        raise AsmError("a special operation cannot be predicated")
    if special == SPECIALS["finish"] and word.dest:
        raise AsmError("finish must not write, the slot is handed back in the same cycle")
    if special in (SPECIALS["absorb"], SPECIALS["store"], SPECIALS["release"]):
        if WORD_OF.get(word.dest) in HOLD_WORDS:
            raise AsmError("an engine op must not write the held interval it reads")


def check_hazards(words):
    """Check the reads that the bypass does not cover, along fall-through paths."""
    for index, first in enumerate(words):
        if first is None or first.redirects_always or not first.dest:
            continue
        for distance in (1, 2):
            later_index = index + distance
            if later_index >= len(words):
                break
            later = words[later_index]
            if later is None:
                break
            for code in later.reads:
                exact = code == first.dest
                if aliases(code, first.dest) and not exact:
                    raise AsmError("line %d reads part of the word written on line %d before it lands"
                                   % (later.line_number, first.line_number))
                if exact and first.predicated and distance == 1:
                    raise AsmError("line %d reads the result of the predicated write on line %d"
                                   % (later.line_number, first.line_number))
            if distance == 1 and later.test_name in TEST_READS:
                if aliases(TEST_READS[later.test_name], first.dest):
                    raise AsmError("line %d tests a field written on line %d before it lands"
                                   % (later.line_number, first.line_number))
            if later.redirects_always:
                break


def assemble(source):
    words = []
    labels = {}
    for line_number, raw in enumerate(source.splitlines(), start=1):
        text = raw.split("#", 1)[0].strip()
        if not text:
            continue
        match = re.match(r"(\w+):\s*(.*)", text)
        if match:
            label = match.group(1)
            if label in labels:
                raise AsmError("line %d: label '%s' defined twice" % (line_number, label))
            labels[label] = len(words)
            text = match.group(2).strip()
            if not text:
                continue
        word = Word(line_number, raw.rstrip())
        try:
            for part in text.split(";"):
                parse_part(word, part)
            check_word(word)
        except AsmError as error:
            raise AsmError("line %d: %s" % (line_number, error))
        words.append(word)

    if labels.get("entry") != 0:
        raise AsmError("the program must start with the label 'entry'")
    if len(words) > WORDS:
        raise AsmError("program has %d words, the control store holds %d" % (len(words), WORDS))

    for word in words:
        if word.target_label is not None:
            if word.target_label not in labels:
                raise AsmError("line %d: unknown label '%s'" % (word.line_number, word.target_label))
            word.fields["target"] = labels[word.target_label]

    check_hazards(words)
    return words


def main():
    parser = argparse.ArgumentParser(description="Assemble the protocol core's microprogram.")
    parser.add_argument("source")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--listing")
    options = parser.parse_args()

    with open(options.source) as handle:
        source = handle.read()
    try:
        words = assemble(source)
    except AsmError as error:
        sys.stderr.write("%s: %s\n" % (options.source, error))
        return 1

    image = [word.encode() for word in words] + [0] * (WORDS - len(words))
    with open(options.output, "w") as handle:
        handle.write("// Generated by ucode/ucasm.py from %s, do not edit\n" % options.source)
        for value in image:
            handle.write("%016x\n" % value)

    if options.listing:
        with open(options.listing, "w") as handle:
            for address, word in enumerate(words):
                handle.write("%3d  %016x  %s\n" % (address, image[address], word.text.strip()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
