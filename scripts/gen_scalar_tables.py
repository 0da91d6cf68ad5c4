#!/usr/bin/env python3
# ==============================================================================
# gen_scalar_tables.py: writes the four scalar function tables
# ==============================================================================

import argparse
import decimal
import math
import os

ENTRIES = 65
WIDTH = 24


def round_ratio(numerator, denominator):
    # Half away from zero, for a positive ratio
    return (2 * numerator + denominator) // (2 * denominator)


def round_sqrt_ratio(numerator, denominator):
    # Largest k with k - 1/2 <= sqrt(numerator / denominator)
    root = math.isqrt(4 * numerator // denominator)
    return (root + 1) // 2


def round_root64_power2(exponent):
    # Largest k with k - 1/2 <= 2^(exponent / 64)
    value = 1 << (exponent + 64)
    for _ in range(6):
        value = math.isqrt(value)
    return (value + 1) // 2


def rcp_entry(j):
    return round_ratio(1 << 30, 64 + j)


def rsq_entry(j):
    if j <= 32:
        numerator, denominator = 32 + j, 32
    else:
        numerator, denominator = j, 16
    return round_sqrt_ratio((1 << 48) * denominator, numerator)


def ex2_entry(j):
    return round_root64_power2(23 * 64 + j)


def lg2_entry(j):
    context = decimal.Context(prec=80)
    ratio = context.divide(decimal.Decimal(64 + j), decimal.Decimal(64))
    value = context.multiply(
        context.divide(ratio.ln(context), decimal.Decimal(2).ln(context)),
        decimal.Decimal(1 << 23))
    floor_value = int(value.to_integral_value(rounding=decimal.ROUND_FLOOR))
    fraction = value - floor_value
    # Only the end points are exact, and they have no fraction
    if fraction != 0:
        assert abs(fraction - decimal.Decimal("0.5")) > decimal.Decimal("1e-40")
    if fraction >= decimal.Decimal("0.5"):
        return floor_value + 1
    return floor_value


TABLES = [
    ("rcp", "reciprocal table", rcp_entry, 1 << 23,
     "round(2^24 / (1 + j/64)) - 2^23"),
    ("rsq", "reciprocal square root table", rsq_entry, 1 << 23,
     "round(2^24 / sqrt(N)) - 2^23, N = 1 + j/32 up to j = 32, else j/16"),
    ("ex2", "exponential table", ex2_entry, 1 << 23,
     "round(2^23 * 2^(j/64)) - 2^23"),
    ("lg2", "logarithm table", lg2_entry, 0,
     "round(2^23 * log2(1 + j/64))"),
]


def table_values(entry, offset):
    values = [entry(j) - offset for j in range(ENTRIES)]
    for value in values:
        assert 0 <= value < (1 << WIDTH)
    return values


def module_text(name, description, values, formula):
    module = "vsu_scalar_table_" + name
    rule = "// " + "=" * 78
    lines = [
        rule,
        "// {}.v: {}, written by gen_scalar_tables.py".format(module, description),
        rule,
        "",
        "module {} (".format(module),
        "    input  wire [5:0]  index,",
        "    output reg  [23:0] entry,",
        "    output reg  [23:0] next_entry",
        ");",
        "",
        "    // Entry j is {}".format(formula),
    ]
    for port, shift in (("entry", 0), ("next_entry", 1)):
        lines.append("")
        lines.append("    always @(*) begin")
        lines.append("        case (index)")
        for index in range(ENTRIES - 2):
            lines.append("            6'd{:<2d}  : {} = 24'h{:06X};".format(
                index, port, values[index + shift]))
        lines.append("            default: {} = 24'h{:06X};".format(
            port, values[ENTRIES - 2 + shift]))
        lines.append("        endcase")
        lines.append("    end")
    lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write the scalar table modules.")
    default_folder = os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                  os.pardir, "rtl")
    parser.add_argument("--output", default=default_folder,
                        help="folder for the table modules")
    arguments = parser.parse_args()

    for name, description, entry, offset, formula in TABLES:
        values = table_values(entry, offset)
        text = module_text(name, description, values, formula)
        path = os.path.join(arguments.output,
                            "vsu_scalar_table_{}.v".format(name))
        with open(path, "w") as handle:
            handle.write(text)


if __name__ == "__main__":
    main()
