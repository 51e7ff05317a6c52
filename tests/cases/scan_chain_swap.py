"""Write a chain list with two members swapped ahead of the first synchronizer first stage that
ends its run before a lockup latch, so that the list no longer matches the stitched links."""
import sys


def main(source, target):
    lines = open(source).read().split("\n")
    for number, line in enumerate(lines):
        fields = line.split(" ")
        members = fields[3:]
        for index in range(len(members) - 1):
            if ".stage1" in members[index] and members[index + 1].startswith("scan_lockup_"):
                other = index - 1
                while other >= 0 and ".stage1" in members[other]:
                    other -= 1
                if other < 1:
                    continue
                members[other - 1], members[other] = members[other], members[other - 1]
                print(f"chain {fields[1]}: {members[other]} and {members[other - 1]} swapped")
                lines[number] = " ".join(fields[:3] + members)
                open(target, "w").write("\n".join(lines))
                return 0
    print("no first stage ends a run before a lockup latch")
    return 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1], sys.argv[2]))
