#!/usr/bin/env python3
"""Turn a reference model case file into dequeue bank commands."""

import sys

BANK_EXPECTS = {"queued": "Q", "deficit": "D", "backlog": "K", "packet": "P", "report": "R"}
OTHER_EXPECTS = {"inflight", "free", "ecc_drops", "voq_cells", "port_cells", "drops",
                 "admitted", "idle"}
IGNORED = {"enable", "voq_limit", "port_limit", "mac_drop", "discard"}


def number(text):
    return int(text, 0)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: case_commands.py CASE OUTPUT")
    vlan = {}
    pcp_map = [0] * 8
    pvid = [1] * 8
    faulted = False
    commands = []
    bank_checks = 0
    skipped = 0

    with open(sys.argv[1]) as case:
        for line_number, line in enumerate(case, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            op, args = words[0], words[1:]
            if op == "vlan":
                port, vid, dest, valid = map(number, args)
                vlan[(port, vid)] = (dest, valid)
            elif op == "pcp":
                pcp_map[number(args[0])] = number(args[1])
            elif op == "pvid":
                pvid[number(args[0])] = number(args[1])
            elif op == "frame":
                port = number(args[0])
                if args[1] == "untagged":
                    vid, pcp = pvid[port], 0
                else:
                    vid, pcp = number(args[1]), number(args[2])
                length = number(args[3])
                dest, valid = vlan.get((port, vid), (0, 0))
                if not valid:
                    sys.exit(f"{sys.argv[1]}:{line_number}: frame without a valid VLAN entry")
                voq = dest * 4 + ((pcp_map[port] >> (2 * pcp)) & 3)
                commands.append(f"L {voq} {length} {port} {line_number}")
            elif op == "grant":
                commands.append(f"G {' '.join(args[:3])} {line_number}")
            elif op == "send":
                commands.append(f"S 0 {line_number}")
            elif op == "bad":
                commands.append(f"B {number(args[0])} {line_number}")
            elif op == "fault":
                faulted = True
            elif op == "resume":
                # a resume while the link is up is discarded
                if faulted:
                    commands.append(f"F {number(args[0])} {line_number}")
                faulted = False
            elif op == "expect" and args[0] in BANK_EXPECTS:
                values = " ".join(str(number(a)) for a in args[1:])
                commands.append(f"{BANK_EXPECTS[args[0]]} {values} {line_number}")
                bank_checks += 1
            elif op == "expect" and args[0] in OTHER_EXPECTS:
                skipped += 1
            elif op in IGNORED:
                pass
            else:
                sys.exit(f"{sys.argv[1]}:{line_number}: command '{op}' is not supported here")

    with open(sys.argv[2], "w") as output:
        for command in commands:
            output.write(command + "\n")
        output.write("E 0 0\n")
    print(f"{sys.argv[1]}: {bank_checks} bank checks, {skipped} checks outside the bank")
    sys.exit(0 if bank_checks else 3)


main()
