#!/usr/bin/env python3
"""Copy a Liberty file without its internal_power groups."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
kept = []
position = 0
for match in re.finditer(r'internal_power\s*\(\s*\)\s*\{', text):
    if match.start() < position:
        continue
    kept.append(text[position:match.start()])
    depth = 0
    index = match.end() - 1
    while True:
        if text[index] == '{':
            depth += 1
        elif text[index] == '}':
            depth -= 1
            if depth == 0:
                break
        index += 1
    position = index + 1
kept.append(text[position:])
result = ''.join(kept)
if 'internal_power' in result or result.count('{') != result.count('}'):
    sys.exit(f'{source}: internal power groups could not be removed cleanly')
open(target, 'w').write(result)
