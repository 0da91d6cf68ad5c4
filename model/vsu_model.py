#!/usr/bin/env python3
# ==============================================================================
# vsu_model.py: bit-exact reference model of the VSU
# ==============================================================================
"""Bit-exact reference model of the Chongqing-VSU.

FP32 values are held as 32-bit patterns in Python integers. Every result is
formed from the exact operand values with integer arithmetic and rounded once,
following sections 3 and 5 to 8 of the Chongqing-VSU interface specification.
``run_vertex`` executes one vertex and returns its results in program order as
``(slot, mask, vec)``, in a store of 256 instructions by default or of 512 for
the im512 derivative (``store=512``). ``lane`` gives one lane's ``prod`` and
``res`` for a lane operation code of section 11.1.

Run ``vsu_model.py accuracy`` for the largest error of each scalar function
over every fraction (this needs NumPy), and ``vsu_model.py disasm CASE_DIR`` for a
listing of the program of a test case folder.
"""

import sys
from dataclasses import dataclass
from decimal import Decimal, localcontext
from math import isqrt


# ------------------------------------------------------------------------------
# FP32 fields
# ------------------------------------------------------------------------------

CANONICAL_NAN = 0x7FC00000
POSITIVE_ZERO = 0x00000000
POSITIVE_INF  = 0x7F800000
NEGATIVE_INF  = 0xFF800000
ONE           = 0x3F800000
SIGN_BIT      = 0x80000000


def sign_of(x):
    return x >> 31


def exponent_of(x):
    return (x >> 23) & 0xFF


def fraction_of(x):
    return x & 0x7FFFFF


def significand_of(x):
    return fraction_of(x) | 0x800000


def is_nan(x):
    return exponent_of(x) == 0xFF and fraction_of(x) != 0


def is_inf(x):
    return (x & 0x7FFFFFFF) == 0x7F800000


def is_zero(x):
    """Zero or denormal, which reads as zero."""
    return exponent_of(x) == 0


def flush(x):
    if exponent_of(x) == 0:
        return x & SIGN_BIT
    return x


def round_pack(sign, magnitude, scale):
    """FP32 of (-1)^sign * magnitude * 2^scale, rounded to nearest even.

    The magnitude is rounded to 24 significant bits with an unbounded exponent
    first, then flushed to a signed zero below 2^-126 or turned into an
    infinity at 2^128 and above.
    """
    if magnitude == 0:
        return sign << 31

    length = magnitude.bit_length()
    if length > 24:
        drop = length - 24
        kept = magnitude >> drop
        rest = magnitude & ((1 << drop) - 1)
        half = 1 << (drop - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
            if kept == 1 << 24:
                kept >>= 1
                drop += 1
        scale += drop
    else:
        kept = magnitude << (24 - length)
        scale -= 24 - length

    biased = scale + 23 + 127
    if biased < 1:
        return sign << 31
    if biased > 254:
        return (sign << 31) | POSITIVE_INF
    return (sign << 31) | (biased << 23) | (kept & 0x7FFFFF)


def modify(x, negate, absolute):
    """Source modifiers after the swizzle: flush, absolute value, negation."""
    x = flush(x)
    if absolute:
        x &= 0x7FFFFFFF
    if negate:
        x ^= SIGN_BIT
    return x


def saturate(r):
    if is_nan(r) or sign_of(r):
        return POSITIVE_ZERO
    if r >= ONE:
        return ONE
    return r


def fixed_point(x):
    """Signed value of a flushed finite x in units of 2^-149."""
    if exponent_of(x) == 0:
        return 0
    value = significand_of(x) << (exponent_of(x) - 1)
    return -value if sign_of(x) else value


def _order(x):
    """Total order of non-NaN values with -0 below +0."""
    magnitude = x & 0x7FFFFFFF
    return -magnitude - 1 if sign_of(x) else magnitude


def _compare(x):
    """Order of non-NaN values with -0 equal to +0."""
    magnitude = x & 0x7FFFFFFF
    return -magnitude if sign_of(x) else magnitude


# ------------------------------------------------------------------------------
# Vector operations
# ------------------------------------------------------------------------------

def fp_mov(a, b=None, c=None):
    if is_nan(a):
        return CANONICAL_NAN
    return flush(a)


def fp_add(a, b, c=None):
    if is_nan(a) or is_nan(b):
        return CANONICAL_NAN
    a, b = flush(a), flush(b)

    if is_inf(a):
        if is_inf(b) and sign_of(a) != sign_of(b):
            return CANONICAL_NAN
        return a
    if is_inf(b):
        return b

    total = fixed_point(a) + fixed_point(b)
    if total == 0:
        if is_zero(a) and is_zero(b):
            return (sign_of(a) & sign_of(b)) << 31
        return POSITIVE_ZERO
    return round_pack(int(total < 0), abs(total), -149)


def fp_mul(a, b, c=None):
    if is_nan(a) or is_nan(b):
        return CANONICAL_NAN
    a, b = flush(a), flush(b)
    sign = sign_of(a) ^ sign_of(b)

    if is_inf(a) or is_inf(b):
        if is_zero(a) or is_zero(b):
            return CANONICAL_NAN
        return (sign << 31) | POSITIVE_INF
    if is_zero(a) or is_zero(b):
        return sign << 31

    magnitude = significand_of(a) * significand_of(b)
    return round_pack(sign, magnitude, exponent_of(a) + exponent_of(b) - 300)


def fp_mad(a, b, c):
    return fp_add(fp_mul(a, b), c)


def fp_min(a, b, c=None):
    if is_nan(a) or is_nan(b):
        return CANONICAL_NAN
    a, b = flush(a), flush(b)
    return a if _order(a) <= _order(b) else b


def fp_max(a, b, c=None):
    if is_nan(a) or is_nan(b):
        return CANONICAL_NAN
    a, b = flush(a), flush(b)
    return a if _order(a) >= _order(b) else b


def fp_slt(a, b, c=None):
    if is_nan(a) or is_nan(b):
        return POSITIVE_ZERO
    return ONE if _compare(flush(a)) < _compare(flush(b)) else POSITIVE_ZERO


def fp_sge(a, b, c=None):
    if is_nan(a) or is_nan(b):
        return POSITIVE_ZERO
    return ONE if _compare(flush(a)) >= _compare(flush(b)) else POSITIVE_ZERO


def fp_flr(a, b=None, c=None):
    if is_nan(a):
        return CANONICAL_NAN
    a = flush(a)
    exponent = exponent_of(a)
    if exponent == 0xFF or exponent == 0 or exponent >= 150:
        return a

    significand = significand_of(a)
    whole = (-significand if sign_of(a) else significand) >> (150 - exponent)
    if whole == 0:
        return POSITIVE_ZERO
    return round_pack(int(whole < 0), abs(whole), 0)


def fp_frc(a, b=None, c=None):
    return fp_add(a, fp_flr(a) ^ SIGN_BIT)


def fp_dot(products):
    """Sum of rounded lane products through the 50-bit window."""
    if any(is_nan(p) for p in products):
        return CANONICAL_NAN
    infinite_signs = {sign_of(p) for p in products if is_inf(p)}
    if len(infinite_signs) == 2:
        return CANONICAL_NAN
    if infinite_signs:
        return (infinite_signs.pop() << 31) | POSITIVE_INF

    terms = []
    for p in products:
        p = flush(p)
        if is_zero(p):
            terms.append((0, 0, 0))
        else:
            terms.append((sign_of(p), exponent_of(p), significand_of(p)))

    largest = max(exponent for _, exponent, _ in terms)
    total = 0
    for sign, exponent, significand in terms:
        aligned = (significand << 26) >> (largest - exponent)
        total += -aligned if sign else aligned

    if total == 0:
        return POSITIVE_ZERO
    return round_pack(int(total < 0), abs(total), largest - 127 - 23 - 26)


# ------------------------------------------------------------------------------
# Scalar tables
# ------------------------------------------------------------------------------

def _integer_root(value, degree):
    low, high = 0, 1 << (value.bit_length() // degree + 1)
    while high - low > 1:
        middle = (low + high) // 2
        if middle ** degree <= value:
            low = middle
        else:
            high = middle
    return low


def _rcp_entry(j):
    denominator = 64 + j
    return ((1 << 31) + denominator) // (2 * denominator)


def _rsq_entry(j):
    # N_j is numerator / denominator. Rounding x from floor(2x) is exact.
    numerator, denominator = (32 + j, 32) if j <= 32 else (j, 16)
    twice = isqrt((1 << 50) * denominator // numerator)
    return (twice + 1) // 2


def _ex2_entry(j):
    twice = _integer_root(1 << (24 * 64 + j), 64)
    return (twice + 1) // 2


def _lg2_entry(j):
    with localcontext() as context:
        context.prec = 60
        value = (Decimal(64 + j) / 64).ln() / Decimal(2).ln() * (1 << 23)
        whole = int(value)
        part = value - whole
        if abs(part - Decimal("0.5")) < Decimal("1e-40"):
            raise ArithmeticError("LG2 table entry %d is too close to a half" % j)
        return whole + (1 if part > Decimal("0.5") else 0)


RCP_TABLE = [_rcp_entry(j) for j in range(65)]
RSQ_TABLE = [_rsq_entry(j) for j in range(65)]
EX2_TABLE = [_ex2_entry(j) for j in range(65)]
LG2_TABLE = [_lg2_entry(j) for j in range(65)]

TABLE_OFFSETS = {"RCP": 1 << 23, "RSQ": 1 << 23, "EX2": 1 << 23, "LG2": 0}


def stored_table(name):
    """Entries as the table modules hold them, offset removed, 24 bits each."""
    table = {"RCP": RCP_TABLE, "RSQ": RSQ_TABLE, "EX2": EX2_TABLE, "LG2": LG2_TABLE}[name]
    stored = [entry - TABLE_OFFSETS[name] for entry in table]
    assert all(0 <= entry < (1 << 24) for entry in stored)
    return stored


def interpolate(table, index, t, bits):
    return table[index] + (((table[index + 1] - table[index]) * t) >> bits)


# ------------------------------------------------------------------------------
# Scalar operations
# ------------------------------------------------------------------------------

def fp_rcp(s):
    if is_nan(s):
        return CANONICAL_NAN
    s = flush(s)
    sign = sign_of(s)
    if is_zero(s):
        return (sign << 31) | POSITIVE_INF
    if is_inf(s):
        return sign << 31

    fraction = fraction_of(s)
    r = interpolate(RCP_TABLE, fraction >> 17, fraction & 0x1FFFF, 17)
    return round_pack(sign, r, 103 - exponent_of(s))


def fp_rsq(s):
    if is_nan(s):
        return CANONICAL_NAN
    s = flush(s)
    if is_zero(s):
        return (sign_of(s) << 31) | POSITIVE_INF
    if sign_of(s):
        return CANONICAL_NAN
    if is_inf(s):
        return POSITIVE_ZERO

    unbiased = exponent_of(s) - 127
    odd = unbiased & 1
    half = (unbiased - odd) // 2
    fraction = fraction_of(s)
    r = interpolate(RSQ_TABLE, (odd << 5) | (fraction >> 18), fraction & 0x3FFFF, 18)
    return round_pack(0, r, -half - 24)


def fp_ex2(s):
    if is_nan(s):
        return CANONICAL_NAN
    s = flush(s)
    if is_zero(s):
        return ONE
    if is_inf(s):
        return POSITIVE_ZERO if sign_of(s) else POSITIVE_INF

    # X = floor(s * 2^23), and a Python shift of a negative value floors it
    significand = -significand_of(s) if sign_of(s) else significand_of(s)
    shift = exponent_of(s) - 127
    fixed = significand << shift if shift >= 0 else significand >> -shift
    whole = fixed >> 23
    part = fixed & 0x7FFFFF
    r = interpolate(EX2_TABLE, part >> 17, part & 0x1FFFF, 17)
    return round_pack(0, r, whole - 23)


def fp_lg2(s):
    if is_nan(s):
        return CANONICAL_NAN
    s = flush(s)
    if is_zero(s):
        return NEGATIVE_INF
    if sign_of(s):
        return CANONICAL_NAN
    if is_inf(s):
        return POSITIVE_INF

    fraction = fraction_of(s)
    r = interpolate(LG2_TABLE, fraction >> 17, fraction & 0x1FFFF, 17)
    fixed = (exponent_of(s) - 127) * (1 << 23) + r
    if fixed == 0:
        return POSITIVE_ZERO
    return round_pack(int(fixed < 0), abs(fixed), -23)


# ------------------------------------------------------------------------------
# Operation codes
# ------------------------------------------------------------------------------

VECTOR_NAMES = ["NOP", "MOV", "ADD", "MUL", "MAD", "DP3", "DP4",
                "MIN", "MAX", "SLT", "SGE", "FLR", "FRC"]
SCALAR_NAMES = ["", "RCP", "RSQ", "EX2", "LG2"]

VECTOR_CODES = {name: code for code, name in enumerate(VECTOR_NAMES)}
SCALAR_CODES = {name: code for code, name in enumerate(SCALAR_NAMES)}

LANE_FUNCTIONS = {
    "MOV": fp_mov, "ADD": fp_add, "MUL": fp_mul, "MAD": fp_mad,
    "MIN": fp_min, "MAX": fp_max, "SLT": fp_slt, "SGE": fp_sge,
    "FLR": fp_flr, "FRC": fp_frc,
}
SCALAR_FUNCTIONS = {"RCP": fp_rcp, "RSQ": fp_rsq, "EX2": fp_ex2, "LG2": fp_lg2}

# sources read by each lane operation
SOURCE_COUNT = {"MOV": 1, "FLR": 1, "FRC": 1, "MAD": 3,
                "ADD": 2, "MUL": 2, "MIN": 2, "MAX": 2, "SLT": 2, "SGE": 2}

LANE_CODES = ["PASS", "MOV", "ADD", "MUL", "MAD", "MIN", "MAX",
              "SLT", "SGE", "FLR", "FRC"]


def lane(code, a, b, c, negate=(0, 0, 0), absolute=(0, 0, 0), sat=0):
    """Lane operation of section 11.1 on the selected components a, b and c.

    Returns (prod, res). Codes 11 to 15 give +0.
    """
    a_mod = modify(a, negate[0], absolute[0])
    b_mod = modify(b, negate[1], absolute[1])
    c_mod = modify(c, negate[2], absolute[2])
    prod = fp_mul(a_mod, b_mod)

    if code == 0:
        return prod, a
    if code < len(LANE_CODES):
        res = LANE_FUNCTIONS[LANE_CODES[code]](a_mod, b_mod, c_mod)
    else:
        res = POSITIVE_ZERO
    return prod, saturate(res) if sat else res


# ------------------------------------------------------------------------------
# Instruction word
# ------------------------------------------------------------------------------

IDENTITY = 0xE4

FIELDS = [
    # name      low  width
    ("wmask",    54,  4),
    ("sat",      53,  1),
    ("dst",      48,  5),
    ("a_reg",    39,  9),
    ("a_swz",    31,  8),
    ("a_neg",    30,  1),
    ("a_abs",    29,  1),
    ("b_reg",    24,  5),
    ("b_swz",    16,  8),
    ("b_neg",    15,  1),
    ("b_abs",    14,  1),
    ("c_reg",    10,  4),
    ("c_swz",     2,  8),
    ("c_neg",     1,  1),
    ("c_abs",     0,  1),
]


@dataclass
class Instruction:
    vector: int = 0
    scalar: int = 0
    wmask: int = 0xF
    sat: int = 0
    dst: int = 0
    a_reg: int = 0
    a_swz: int = IDENTITY
    a_neg: int = 0
    a_abs: int = 0
    b_reg: int = 0
    b_swz: int = IDENTITY
    b_neg: int = 0
    b_abs: int = 0
    c_reg: int = 0
    c_swz: int = IDENTITY
    c_neg: int = 0
    c_abs: int = 0

    @property
    def op(self):
        return 5 * self.vector + self.scalar - 1

    def encode(self):
        if not (0 <= self.vector <= 12 and 0 <= self.scalar <= 4):
            raise ValueError("no such operation pair")
        if self.vector == 0 and self.scalar == 0:
            raise ValueError("NOP with no scalar operation has no code")
        word = self.op << 58
        for name, low, width in FIELDS:
            value = getattr(self, name)
            if not 0 <= value < (1 << width):
                raise ValueError("%s = %d does not fit %d bits" % (name, value, width))
            word |= value << low
        return word

    @classmethod
    def decode(cls, word):
        vector, scalar = divmod((word >> 58) + 1, 5)
        fields = {name: (word >> low) & ((1 << width) - 1) for name, low, width in FIELDS}
        return cls(vector=vector, scalar=scalar, **fields)

    def written(self):
        """Components written, as a 4-bit mask."""
        mask = 0
        if self.vector:
            mask |= self.wmask
        if self.scalar:
            mask |= ~self.wmask & 0xF
        return mask

    def reads_constant(self):
        return self.a_reg < 256


def swizzle_text(swizzle):
    return "".join("xyzw"[(swizzle >> (2 * k)) & 3] for k in range(4))


def _components(mask):
    return "".join("xyzw"[k] for k in range(4) if (mask >> k) & 1) or "none"


def disassemble(word):
    """One line of assembly, with the components that each operation writes."""
    ins = Instruction.decode(word)
    vector = VECTOR_NAMES[ins.vector]
    scalar = SCALAR_NAMES[ins.scalar]
    if ins.vector and ins.scalar:
        name = "%s.%s+%s.%s" % (vector, _components(ins.wmask), scalar,
                                _components(~ins.wmask & 0xF))
    else:
        name = vector if ins.vector else scalar
    if ins.sat:
        name += "_SAT"

    def operand(text, swizzle, negate, absolute):
        text = "%s.%s" % (text, swizzle_text(swizzle))
        if absolute:
            text = "|%s|" % text
        return "-" + text if negate else text

    dst = "o%d" % ins.dst if ins.dst < 16 else "r%d" % ins.dst
    a_name = "c%d" % ins.a_reg if ins.a_reg < 256 else "r%d" % (ins.a_reg & 31)
    parts = ["%s.%s" % (dst, _components(ins.written())),
             operand(a_name, ins.a_swz, ins.a_neg, ins.a_abs)]
    if ins.vector and vector not in ("MOV", "FLR", "FRC"):
        parts.append(operand("r%d" % ins.b_reg, ins.b_swz, ins.b_neg, ins.b_abs))
    if vector == "MAD":
        parts.append(operand("r%d" % (16 + ins.c_reg), ins.c_swz, ins.c_neg, ins.c_abs))
    return "%-20s %s" % (name, ", ".join(parts))


# ------------------------------------------------------------------------------
# Vertex executor
# ------------------------------------------------------------------------------

# Instructions in the store. The default is the 256 of releases 1.0 to 3.1,
# which the locked cases are written for. The im512 derivative holds 512, with
# a 9-bit program counter, PROG_START and PROG_END.
STORE_SIZE  = 256
STORE_SIZES = (256, 512)

class UndefinedRead(Exception):
    """A component that the vertex has not written was used."""


def _component(vector, swizzle, negate, absolute, k, where):
    value = vector[(swizzle >> (2 * k)) & 3]
    if value is None:
        raise UndefinedRead(where)
    return modify(value, negate, absolute)


def execute(ins, registers, constants, trace=None, pc=None):
    """Run one instruction on a thread's 32 registers.

    Returns (slot, mask, vec) for an output slot and None for a temporary.
    Unwritten registers hold None, and reading one for a result raises
    UndefinedRead.
    """
    a_vector = constants[ins.a_reg] if ins.a_reg < 256 else registers[ins.a_reg & 31]
    b_vector = registers[ins.b_reg]
    c_vector = registers[16 + ins.c_reg]

    def a(k):
        return _component(a_vector, ins.a_swz, ins.a_neg, ins.a_abs, k, ("a", pc, k))

    def b(k):
        return _component(b_vector, ins.b_swz, ins.b_neg, ins.b_abs, k, ("b", pc, k))

    def c(k):
        return _component(c_vector, ins.c_swz, ins.c_neg, ins.c_abs, k, ("c", pc, k))

    results = [None] * 4
    vector_name = VECTOR_NAMES[ins.vector]
    vector_lanes = [k for k in range(4) if (ins.wmask >> k) & 1] if ins.vector else []

    if vector_lanes and vector_name in ("DP3", "DP4"):
        width = 3 if vector_name == "DP3" else 4
        products = [fp_mul(a(k), b(k)) for k in range(width)]
        value = fp_dot(products)
        if trace is not None:
            trace.append((vector_name, tuple(products), None, None, value))
        for k in vector_lanes:
            results[k] = value
    else:
        function = LANE_FUNCTIONS.get(vector_name)
        count = SOURCE_COUNT.get(vector_name, 0)
        for k in vector_lanes:
            operands = [a(k)]
            if count >= 2:
                operands.append(b(k))
            if count == 3:
                operands.append(c(k))
            value = function(*operands)
            if trace is not None:
                trace.append((vector_name, *(operands + [None] * (3 - count)), value))
            results[k] = value

    scalar_lanes = [k for k in range(4) if not (ins.wmask >> k) & 1] if ins.scalar else []
    if scalar_lanes:
        value = SCALAR_FUNCTIONS[SCALAR_NAMES[ins.scalar]](a(0))
        for k in scalar_lanes:
            results[k] = value

    if ins.sat:
        results = [None if r is None else saturate(r) for r in results]

    mask = ins.written()
    if ins.dst >= 16:
        for k in range(4):
            if (mask >> k) & 1:
                registers[ins.dst][k] = results[k]
        return None
    return ins.dst, mask, [results[k] if (mask >> k) & 1 else 0 for k in range(4)]


def run_vertex(program, prog_start, prog_end, constants, inputs, temporaries=None, trace=None,
               store=STORE_SIZE):
    """Run one vertex and return its results in program order.

    program holds store words (256, or 512 on the im512 derivative) and
    constants 256 vectors. The program counter, prog_start and prog_end are
    taken modulo store, so a program wraps from store - 1 to 0. inputs maps an
    input register to its vector (a list of 16, or a dict); registers that no
    attribute wrote are None. temporaries, when given, are the values that the
    thread holds from earlier vertices.
    """
    registers = [None] * 32
    if isinstance(inputs, dict):
        for index, vector in inputs.items():
            registers[index] = vector
    else:
        registers[:16] = inputs
    if temporaries is not None:
        registers[16:] = temporaries
    registers = [list(v) if v is not None else [None] * 4 for v in registers]

    if store not in STORE_SIZES or len(program) < store:
        raise ValueError("a store of %d instructions and a program of %d words" % (store, len(program)))
    last = store - 1
    outputs = []
    pc = prog_start & last
    while True:
        result = execute(Instruction.decode(program[pc]), registers, constants, trace, pc)
        if result is not None:
            outputs.append(result)
        if pc == prog_end & last:
            return outputs
        pc = (pc + 1) & last


# ------------------------------------------------------------------------------
# Accuracy scan
# ------------------------------------------------------------------------------

def _exact_error(name, fraction, r, odd=0):
    """Error of one table result against the exact function, in Decimal."""
    with localcontext() as context:
        context.prec = 50
        x = 1 + Decimal(fraction) / (1 << 23)
        approx = Decimal(r) / (1 << 24)
        if name == "RCP":
            exact = 1 / x
        elif name == "RSQ":
            exact = 1 / (x * (2 if odd else 1)).sqrt()
        elif name == "EX2":
            approx = Decimal(r) / (1 << 23)
            exact = (Decimal(2).ln() * Decimal(fraction) / (1 << 23)).exp()
        else:
            approx = Decimal(r) / (1 << 23)
            return abs(approx - x.ln() / Decimal(2).ln())
        return abs(approx - exact) / exact


def accuracy_report(out=sys.stdout):
    """Largest error of each table function over every 23-bit fraction."""
    import numpy as np

    fraction = np.arange(1 << 23, dtype=np.int64)

    def table_result(table, index, t, bits):
        entries = np.array(table, dtype=np.int64)
        return entries[index] + (((entries[index + 1] - entries[index]) * t) >> bits)

    for name in TABLE_OFFSETS:
        stored_table(name)

    runs = []
    r = table_result(RCP_TABLE, fraction >> 17, fraction & 0x1FFFF, 17)
    x = 1 + fraction / float(1 << 23)
    runs.append(("RCP", "relative", 0, r, np.abs(r / float(1 << 24) * x - 1)))

    for odd in (0, 1):
        r = table_result(RSQ_TABLE, (odd << 5) | (fraction >> 18), fraction & 0x3FFFF, 18)
        error = np.abs(r / float(1 << 24) * np.sqrt(x * (2 if odd else 1)) - 1)
        runs.append(("RSQ", "relative", odd, r, error))

    r = table_result(EX2_TABLE, fraction >> 17, fraction & 0x1FFFF, 17)
    error = np.abs(r / float(1 << 23) * np.exp2(-fraction / float(1 << 23)) - 1)
    runs.append(("EX2", "relative", 0, r, error))

    r = table_result(LG2_TABLE, fraction >> 17, fraction & 0x1FFFF, 17)
    error = np.abs(r / float(1 << 23) - np.log1p(fraction / float(1 << 23)) / np.log(2))
    runs.append(("LG2", "absolute", 0, r, error))

    # same r as the bit-exact functions on a sample
    sample = list(range(0, 1 << 23, 4099)) + [(1 << 23) - 1]
    for name, _, odd, r, _ in runs:
        for f in sample:
            result = int(r[f])
            if name == "EX2":
                bits = round_pack(0, f, -23)
                expected = round_pack(0, result, -23)
            elif name == "LG2":
                bits = ONE | f
                expected = round_pack(0, result, -23)
            else:
                bits = ((127 + odd) << 23) | f
                expected = round_pack(0, result, -24)
            if SCALAR_FUNCTIONS[name](bits) != expected:
                raise AssertionError("%s scan disagrees with the model at 0x%06x" % (name, f))

    worst = {}
    for name, kind, odd, r, error in runs:
        candidates = np.argsort(error)[-8:]
        exact = [(_exact_error(name, int(f), int(r[f]), odd), int(f)) for f in candidates]
        value, f = max(exact)
        if name not in worst or value > worst[name][0]:
            worst[name] = (value, f, kind, odd)

    print("%-4s %-9s %-12s %-10s %s" % ("Op", "Error", "Largest", "Power of 2", "At fraction"),
          file=out)
    for name in ("RCP", "RSQ", "EX2", "LG2"):
        value, f, kind, odd = worst[name]
        where = "0x%06x" % f + (" (odd exponent)" if name == "RSQ" and odd else "")
        print("%-4s %-9s %-12.6e 2^%-8.3f %s" % (name, kind, value, float(value.ln() / Decimal(2).ln()),
                                                 where), file=out)
    return worst


# ------------------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------------------

def _read_hex(path):
    with open(path) as handle:
        return [int(line.split("//")[0], 16) for line in handle if line.split("//")[0].strip()]


def main(arguments):
    if arguments[:1] == ["accuracy"]:
        accuracy_report()
        return 0

    if len(arguments) == 2 and arguments[0] == "disasm":
        # A case written for the 512-instruction store holds 512 program words
        program = _read_hex(arguments[1] + "/program.hex")
        start, end = _read_hex(arguments[1] + "/config.hex")[:2]
        last = (512 if len(program) >= 512 else STORE_SIZE) - 1
        address = start & last
        while True:
            print("%3d  %016x  %s" % (address, program[address], disassemble(program[address])))
            if address == end & last:
                return 0
            address = (address + 1) & last

    print("usage: vsu_model.py accuracy | disasm CASE_DIR", file=sys.stderr)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
