import hashlib
import os
import sys

stamp, words, *inputs = sys.argv[1:]

lines = []
for path in inputs:
    with open(path, 'rb') as file:
        lines.append(f'{hashlib.file_digest(file, "sha256").hexdigest()}  {path}\n')
lines.append(f'words  {words}\n')
text = ''.join(lines)

# The date of the stamp is what make compares, so an unchanged stamp is left alone.
if os.path.exists(stamp):
    with open(stamp) as file:
        if file.read() == text:
            sys.exit()

os.makedirs(os.path.dirname(stamp) or '.', exist_ok=True)
with open(stamp + '.new', 'w') as file:
    file.write(text)
os.replace(stamp + '.new', stamp)
