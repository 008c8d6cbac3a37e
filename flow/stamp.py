"""Write a digest of a stage's inputs, touching the file only when the digest changes."""
import hashlib
import os
import re
import sys


def section(path, name):
    """Lines of a settings file from its '# NAME' heading to the next capital heading."""
    lines = open(path).read().splitlines()
    inside = False
    kept = []
    for line in lines:
        heading = re.match(r'^# ([A-Z][A-Z ]+)$', line)
        if heading:
            inside = heading.group(1) == name
        elif inside:
            kept.append(line)
    return '\n'.join(kept).encode()


output = sys.argv[1]
digest = hashlib.sha256()
for item in sys.argv[2:]:
    if '=' in item:
        content = item.encode()
    elif '@' in item:
        path, name = item.split('@')
        content = section(path, name)
    elif os.path.isfile(item):
        content = open(item, 'rb').read()
    else:
        sys.exit('stamp: missing input %s' % item)
    digest.update(item.encode() + b'\0' + hashlib.sha256(content).digest())

text = digest.hexdigest() + '\n'
if not os.path.exists(output) or open(output).read() != text:
    os.makedirs(os.path.dirname(output) or '.', exist_ok=True)
    with open(output, 'w') as handle:
        handle.write(text)
