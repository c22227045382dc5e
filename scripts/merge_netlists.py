#!/usr/bin/env python3
"""Merge two hierarchical netlists of the same RTL, module by module.

Usage: merge_netlists.py BASE OTHER PATTERNS OUT

BASE and OTHER are Yosys netlists of the same RTL with the hierarchy kept, mapped with different ABC
scripts. Every module whose name matches one of PATTERNS (comma separated, fnmatch, on the name without
its leading backslash) is taken from OTHER, every other module from BASE, in BASE's order. Both netlists
must define the same modules with the same header (name and port list), and every pattern must match at
least one module; anything else stops the merge with an error.
"""
import fnmatch
import re
import sys

MODULE = re.compile(r'^module\s+([^\s(]+)')


def modules(path):
    """Return (preamble, [(name, header, text)]) where text runs from the module's attributes to endmodule."""
    with open(path) as f:
        lines = f.readlines()
    blocks, pending, current, name, header = [], [], None, None, None
    preamble = []
    for line in lines:
        if current is None:
            match = MODULE.match(line)
            if match:
                name = match.group(1)
                current = pending + [line]
                header = [line]
                pending = []
                continue
            if line.startswith('(*') or (pending and line.strip() == ''):
                pending.append(line)
            else:
                if not blocks and not pending:
                    preamble.append(line)
                elif line.strip():
                    raise SystemExit(f'merge_netlists: {path}: text outside a module: {line.strip()[:80]}')
                else:
                    pending.append(line)
            continue
        current.append(line)
        if header is not None and not header[-1].rstrip().endswith(';'):
            header.append(line)
        if line.strip() == 'endmodule':
            blocks.append((name, ''.join(header), ''.join(current)))
            current, header = None, None
    if current is not None:
        raise SystemExit(f'merge_netlists: {path}: module {name} has no endmodule')
    return ''.join(preamble), blocks


def main():
    if len(sys.argv) != 5:
        raise SystemExit(__doc__)
    base_path, other_path, patterns, out_path = sys.argv[1:]
    patterns = [p for p in patterns.split(',') if p]
    preamble, base = modules(base_path)
    _, other = modules(other_path)
    other_by_name = {name: (header, text) for name, header, text in other}
    if sorted(n for n, _, _ in base) != sorted(other_by_name):
        raise SystemExit('merge_netlists: the two netlists define different modules')
    used = {p: 0 for p in patterns}
    out = [preamble]
    taken = []
    for name, header, text in base:
        plain = name.lstrip('\\')
        hits = [p for p in patterns if fnmatch.fnmatchcase(plain, p)]
        if hits:
            other_header, other_text = other_by_name[name]
            if other_header != header:
                raise SystemExit(f'merge_netlists: module {plain} has different ports in the two netlists')
            for p in hits:
                used[p] += 1
            out.append(other_text)
            taken.append(plain)
        else:
            out.append(text)
    unused = [p for p, n in used.items() if n == 0]
    if unused:
        raise SystemExit(f'merge_netlists: no module matches {", ".join(unused)}')
    with open(out_path, 'w') as f:
        f.write(''.join(out))
    print(f'merge_netlists: {len(taken)} of {len(base)} modules from {other_path}')
    for plain in taken:
        print(f'  {plain}')


if __name__ == '__main__':
    main()
