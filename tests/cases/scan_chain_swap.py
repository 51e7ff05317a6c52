"""Write a chain list that puts a synchronizer's first stage just ahead of a lockup latch, where the
stitched links do not have it, so that the scan reorder has a flop to move and finds links that do
not match the list."""
import sys


def main(source, target):
    lines = open(source).read().split("\n")
    chains = [line.split(" ") for line in lines if line.startswith("chain ")]
    for fields in chains:
        members = fields[3:]
        latches = [index for index, name in enumerate(members) if name.startswith("scan_lockup_")]
        stages = [index for index, name in enumerate(members) if ".stage1" in name]
        for latch in latches:
            for stage in stages:
                if stage in (latch - 1, 0, len(members) - 1) or latch < 3:
                    continue
                name = members.pop(stage)
                members.insert(latch - 1 if stage < latch else latch, name)
                print(f"chain {fields[1]}: {name} moved ahead of {members[members.index(name) + 1]}")
                number = lines.index(" ".join(fields))
                lines[number] = " ".join(fields[:3] + members)
                open(target, "w").write("\n".join(lines))
                return 0
    print("no chain holds both a lockup latch and a synchronizer first stage")
    return 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1], sys.argv[2]))
