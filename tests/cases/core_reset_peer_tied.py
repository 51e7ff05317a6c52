#!/usr/bin/env python3
"""Copy of the top whose FIFOs take no asynchronous clear of the peer reset synchronizers, as
before the core reset cleared them: write_peer_arst_n and read_peer_arst_n tied to 1'b1."""

import re
import sys

PORTS = re.compile(r"(\.(?:write|read)_peer_arst_n\s*\()\s*core_rst_hclk_n\s*\)")


def main():
    source_path, out_path = sys.argv[1:3]
    with open(source_path) as file:
        source = file.read()
    changed, count = PORTS.subn(r"\g<1>1'b1)", source)
    if count != 2:
        sys.exit(f"core_reset_peer_tied: {count} peer clears driven by core_rst_hclk_n in {source_path}, 2 expected")
    with open(out_path, "w") as file:
        file.write(changed)
    print(f"{source_path}: {count} peer clears tied to 1'b1")


if __name__ == "__main__":
    main()
