#!/usr/bin/env python3
# Clock nets of a parasitics file
import sys


def main():
    names_path, source, target = sys.argv[1:4]
    with open(names_path) as handle:
        names = {line.strip().replace("\\", "") for line in handle if line.strip()}

    # Copy the header and the clock nets' blocks
    kept = 0
    block = None
    with open(source) as lines, open(target, "w") as out:
        for line in lines:
            if line.startswith("*D_NET"):
                block = [line]
                continue
            if block is not None:
                block.append(line)
                if line.startswith("*END"):
                    if block[0].split()[1].replace("\\", "") in names:
                        out.writelines(block)
                        out.write("\n")
                        kept += 1
                    block = None
                continue
            out.write(line)

    # Stop when a clock net has no parasitics
    if kept != len(names):
        sys.exit(f"{source}: {kept} of {len(names)} clock nets found")
    print(f"{target}: {kept} clock nets")


if __name__ == "__main__":
    main()
