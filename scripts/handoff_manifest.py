import hashlib
import os
import sys

manifest, files = sys.argv[1], sys.argv[2:]
rows = []
for path in files:
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        sys.exit(f"{path} is missing or empty")
    digest = hashlib.sha256()
    with open(path, "rb") as channel:
        for block in iter(lambda: channel.read(1 << 20), b""):
            digest.update(block)
    rows.append((os.path.basename(path), os.path.getsize(path), digest.hexdigest()))

width = max(len(name) for name, _, _ in rows)
with open(manifest + ".new", "w") as channel:
    channel.write(f"{'name':<{width}}  {'bytes':>12}  sha256\n")
    for name, size, digest in sorted(rows):
        channel.write(f"{name:<{width}}  {size:>12}  {digest}\n")
os.replace(manifest + ".new", manifest)
