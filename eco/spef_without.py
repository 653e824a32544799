import sys


def plain(name):
    return name.replace("\\", "")


def main():
    source, dropped_list, copy = sys.argv[1:4]
    with open(dropped_list) as handle:
        dropped = {plain(line.strip()) for line in handle if line.strip()}
    names = {}
    section = ""
    skipping = False
    kept = 0
    removed = 0
    with open(source) as spef, open(copy, "w") as out:
        for line in spef:
            if skipping:
                skipping = not line.startswith("*END")
                continue
            words = line.split()
            if line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*PORTS") or line.startswith("*D_NET"):
                section = ""
            elif section == "names" and len(words) == 2:
                names[words[0]] = plain(words[1])
            if line.startswith("*D_NET"):
                if names.get(words[1], plain(words[1])) in dropped:
                    skipping = True
                    removed += 1
                    continue
                kept += 1
            out.write(line)
    if kept == 0:
        sys.exit(f"no nets kept from {source}")
    print(f"{removed} nets dropped from {source}, {kept} kept")


if __name__ == "__main__":
    main()
