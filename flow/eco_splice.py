#!/usr/bin/env python3
# ============================================================================
# eco_splice.py
# Routes of the changed nets into the edited layout
# ============================================================================

import argparse
import re
import sys


def net_blocks(text):
    start = text.index('\nNETS ')
    end = text.index('\nEND NETS', start)
    body = text[start:end]
    header_end = body.index(';') + 1
    blocks = re.split(r'\n(?=\s*- )', body[header_end:])
    named = {}
    order = []
    for block in blocks:
        if not block.strip():
            continue
        name = block.split()[1]
        named[name] = block
        order.append(name)
    return start, end, body[:header_end], order, named


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--edited', required=True, help='DEF after the netlist edits, changed nets unrouted')
    parser.add_argument('--routed', required=True, help='DEF after the router')
    parser.add_argument('--nets', required=True, help='file of the changed nets, one a line')
    parser.add_argument('--markers', help='router check of an earlier splice, whose nets join the splice')
    parser.add_argument('--out', required=True)
    parser.add_argument('--list', required=True, help='file of the spliced nets, one a line')
    parser.add_argument('--picture', help='copy of the result with only the spliced nets routed, to draw')
    args = parser.parse_args()

    changed = [line.strip().replace('[', '\\[').replace(']', '\\]') for line in open(args.nets) if line.strip()]
    edited = open(args.edited).read()
    routed = open(args.routed).read()
    start, end, header, order, edited_nets = net_blocks(edited)
    _, _, _, _, routed_nets = net_blocks(routed)

    # The router moves a few neighbours out of the new wires' way. Where the
    # check of a first splice finds a new wire against one of them, that
    # neighbour takes its new route too.
    neighbours = []
    if args.markers:
        for line in open(args.markers):
            match = re.match(r'\s*srcs:(.*)$', line)
            if not match:
                continue
            for name in re.findall(r'net:(\S+)', match.group(1)):
                if name not in changed and name not in neighbours:
                    neighbours.append(name)
        moved = [name for name in neighbours if name in routed_nets and edited_nets.get(name) != routed_nets[name]]
        unmoved = sorted(set(neighbours) - set(moved))
        if unmoved:
            sys.exit(f'splice: FAIL, new wires meet nets that the router left where they were: {unmoved}')
        print(f'splice: {len(moved)} neighbours moved out of the way join the splice')
        changed = changed + moved

    missing = [name for name in changed if name not in edited_nets or name not in routed_nets]
    if missing:
        sys.exit(f'splice: FAIL, nets missing from a DEF: {missing}')
    # a net of two pins or more must have a route
    unrouted = [name for name in changed if '+ ROUTED' not in routed_nets[name]
                and len(re.findall(r'\(\s*[^()\s]+\s+[^()\s]+\s*\)', routed_nets[name].split('+')[0])) > 1]
    spliced = 0
    for name in changed:
        if edited_nets[name] != routed_nets[name]:
            edited_nets[name] = routed_nets[name]
            spliced += 1
    if unrouted:
        sys.exit(f'splice: FAIL, changed nets with no route: {unrouted}')

    with open(args.list, 'w') as out:
        out.write(''.join(name + '\n' for name in changed))
    body = header + ''.join('\n' + edited_nets[name].lstrip('\n') for name in order)
    with open(args.out, 'w') as out:
        out.write(edited[:start] + body + edited[end:])
    if args.picture:
        bare = {}
        for name in order:
            block = edited_nets[name]
            if name not in changed and '+ ROUTED' in block:
                block = block[:block.index('+ ROUTED')].rstrip() + ' ;'
            bare[name] = block
        body = header + ''.join('\n' + bare[name].lstrip('\n') for name in order)
        # metal fill left out, since it hides the wires
        picture = edited[:start] + body + edited[end:]
        picture = re.sub(r'\nFILLS \d+ ;.*?\nEND FILLS', '', picture, flags=re.S)
        with open(args.picture, 'w') as out:
            out.write(picture)

    print(f'splice: {spliced} of {len(changed)} nets take their new routes; every other net keeps its '
          f'released wires')


if __name__ == '__main__':
    main()
