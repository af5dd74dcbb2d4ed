#!/usr/bin/env python3
# Abstract pin and outline comparison

import argparse
import re
import sys
from decimal import Decimal, InvalidOperation


class CompareError(Exception):
    pass


def normal(word):
    """A number in one spelling (0.240 and 0.24 alike), any other word as written."""
    try:
        return str(Decimal(word).normalize() + 0)
    except InvalidOperation:
        return word


def statements(text):
    """Statements of a LEF text: those closed by a semicolon, and the PIN, PORT, OBS and END lines."""
    current = []
    for line in text.splitlines():
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if not current and words[0] in ("PIN", "PORT", "OBS", "END") and ";" not in words:
            yield words
            continue
        for word in words:
            if word == ";":
                yield current
                current = []
            else:
                current.append(word)
    if current:
        raise CompareError(f"statement without a semicolon: {' '.join(current)}")


def read_macro(path):
    """Header statements, pins in order, obstruction layers and obstruction shapes of the one macro of an abstract."""
    with open(path) as stream:
        text = re.sub(r"#[^\n]*", "", stream.read())
    macros = re.findall(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S)
    if len(macros) != 1:
        raise CompareError(f"{path} holds {len(macros)} macros, expected one")
    name, body = macros[0]
    header = {}
    pins = []
    obstruction_layers = []
    obstruction_shapes = {}
    pin = None
    in_obstruction = False
    for statement in statements(body):
        keyword = statement[0]
        if pin is not None:
            if statement == ["END", pin[0]]:
                if any(name == pin[0] for name, _ in pins):
                    raise CompareError(f"pin {pin[0]} of {path} appears twice")
                pins.append(pin)
                pin = None
            else:
                pin[1].append([normal(word) for word in statement])
        elif in_obstruction:
            if statement == ["END"]:
                in_obstruction = False
            elif keyword == "LAYER":
                obstruction_layers.append(statement[1])
                obstruction_shapes.setdefault(statement[1], [])
            elif obstruction_layers:
                obstruction_shapes[obstruction_layers[-1]].append([normal(word) for word in statement])
            else:
                raise CompareError(f"obstruction shape before any layer in macro {name} of {path}")
        elif keyword == "PIN" and len(statement) == 2:
            pin = (statement[1], [])
        elif statement == ["OBS"]:
            in_obstruction = True
        elif keyword in ("PIN", "PORT", "OBS", "END"):
            raise CompareError(f"unexpected '{' '.join(statement)}' in macro {name} of {path}")
        elif keyword in header:
            raise CompareError(f"macro {name} of {path} has {keyword} twice")
        else:
            header[keyword] = [normal(word) for word in statement[1:]]
    if pin is not None or in_obstruction:
        raise CompareError(f"macro {name} of {path} ends inside a pin or its obstructions")
    header.setdefault("ORIGIN", ["0", "0"])
    return name, header, pins, obstruction_layers, obstruction_shapes


def main():
    parser = argparse.ArgumentParser(description="Compare the outline and every pin of two abstracts")
    parser.add_argument("reference", help="abstract LEF that the other must match, such as the released one")
    parser.add_argument("candidate", help="abstract LEF to compare with it")
    parser.add_argument("--obstructions", nargs="+", default=[], metavar="LAYER",
                        help="layers whose obstruction shapes must be equal too; the others are counted only")
    parser.add_argument("--renamed", metavar="CELL",
                        help="cell name that the candidate must carry in place of the reference's, in its MACRO, "
                             "FOREIGN and END lines alike")
    args = parser.parse_args()

    try:
        print(f"compare_lef: reading {args.reference}")
        reference = read_macro(args.reference)
        print(f"compare_lef: reading {args.candidate}")
        candidate = read_macro(args.candidate)
    except (CompareError, OSError, ValueError, IndexError) as error:
        print(f"compare_lef: FAIL the comparison could not run: {error}")
        return 1

    differences = []
    if args.renamed and reference[0] != args.renamed:
        # Take the candidate's own name for the reference's, where the hand-off cell is named apart
        if candidate[0] != args.renamed:
            differences.append(f"macro name {candidate[0]}, expected {args.renamed}")
        foreign = candidate[1].get("FOREIGN")
        if foreign and foreign[0] == args.renamed:
            candidate[1]["FOREIGN"] = [reference[0]] + foreign[1:]
        print(f"compare_lef: macro {reference[0]} renamed {candidate[0]} in the candidate")
        candidate = (reference[0],) + tuple(candidate[1:])
    if reference[0] != candidate[0]:
        differences.append(f"macro name {reference[0]} against {candidate[0]}")
    for keyword in sorted(set(reference[1]) | set(candidate[1])):
        old = " ".join(reference[1].get(keyword, ["(none)"]))
        new = " ".join(candidate[1].get(keyword, ["(none)"]))
        if old == new:
            print(f"compare_lef: {keyword} {old}: same")
        else:
            differences.append(f"{keyword} {old} against {new}")

    old_pins, new_pins = reference[2], candidate[2]
    old_names = [name for name, _ in old_pins]
    new_names = [name for name, _ in new_pins]
    print(f"compare_lef: {len(old_pins)} pins in the reference, {len(new_pins)} in the candidate")
    for name in old_names:
        if name not in new_names:
            differences.append(f"pin {name} missing from the candidate")
    for name in new_names:
        if name not in old_names:
            differences.append(f"pin {name} not in the reference")
    common_old = [name for name in old_names if name in new_names]
    common_new = [name for name in new_names if name in old_names]
    if common_old != common_new:
        position = next(index for index, (a, b) in enumerate(zip(common_old, common_new)) if a != b)
        differences.append(f"pin order differs from position {position}: {common_old[position]} "
                           f"against {common_new[position]}")
    else:
        print(f"compare_lef: order of the {len(common_old)} common pins: same")
    new_by_name = dict(new_pins)
    same = 0
    for name, old_statements in old_pins:
        if name not in new_by_name:
            continue
        new_statements = new_by_name[name]
        if old_statements == new_statements:
            same += 1
            continue
        for index, (old, new) in enumerate(zip(old_statements, new_statements)):
            if old != new:
                differences.append(f"pin {name}: statement {index + 1} reads '{' '.join(old)}' "
                                   f"against '{' '.join(new)}'")
                break
        else:
            differences.append(f"pin {name}: {len(old_statements)} statements against {len(new_statements)}")
    print(f"compare_lef: {same} pins equal in direction, use, layers and shapes")
    if not args.obstructions:
        print(f"compare_lef: obstructions on {' '.join(reference[3]) or 'no layer'} in the reference, "
              f"on {' '.join(candidate[3]) or 'no layer'} in the candidate (not compared)")
    old_shapes, new_shapes = reference[4], candidate[4]
    for layer in args.obstructions:
        if layer not in old_shapes or layer not in new_shapes:
            differences.append(f"no obstruction on {layer} in the {'reference' if layer not in old_shapes else 'candidate'}")
        elif old_shapes[layer] == new_shapes[layer]:
            print(f"compare_lef: obstructions on {layer}: {len(old_shapes[layer])} shapes, same")
        else:
            differences.append(f"obstructions on {layer}: {len(old_shapes[layer])} shapes against "
                               f"{len(new_shapes[layer])}, not the same")
    if args.obstructions:
        for layer in sorted(set(old_shapes) | set(new_shapes)):
            if layer in args.obstructions:
                continue
            old, new = old_shapes.get(layer, []), new_shapes.get(layer, [])
            verdict = "same" if old == new else "differ"
            print(f"compare_lef: obstructions on {layer}: {len(old)} against {len(new)} shapes, {verdict} "
                  f"(not compared)")

    if differences:
        for line in differences[:40]:
            print(f"compare_lef: differs: {line}")
        print(f"compare_lef: FAIL {len(differences)} differences")
        return 1
    layers = f", and the obstructions on {' '.join(args.obstructions)}" if args.obstructions else ""
    print(f"compare_lef: PASS outline, and all {same} pins equal and in the same order{layers}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
