#!/usr/bin/env python3
# ============================================================================
# stages_test.py: stage comparison fails on spoiled dumps
# ============================================================================
"""Usage: stages_test.py LEVEL WORK DUMP...

Runs scripts/spare_stages.py on the stage dumps as written, which must pass,
and on copies of them each spoiled in one way, which must fail with the
expected message.
"""
import pathlib
import shutil
import subprocess
import sys


def run(level, dumps):
    result = subprocess.run([sys.executable, "scripts/spare_stages.py", level, *map(str, dumps)],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def spoil(lines, kind, level):
    """Return the last dump's lines spoiled in one way."""
    spares = [i for i, line in enumerate(lines) if line.startswith("spare ")]
    gates = [i for i in spares if "_sdff" not in lines[i].split()[1]]
    out = list(lines)
    if kind == "moved":
        fields = out[gates[0]].split()
        fields[3] = str(int(fields[3]) + 54)
        out[gates[0]] = " ".join(fields) + "\n"
    elif kind == "removed":
        del out[spares[0]]
    elif kind == "resized":
        fields = out[gates[0]].split()
        fields[2] = fields[2].replace("_R", "_L")
        out[gates[0]] = " ".join(fields) + "\n"
    elif kind == "touchable":
        fields = out[gates[0]].split()
        fields[7] = "0"
        out[gates[0]] = " ".join(fields) + "\n"
    elif kind == "region":
        # Every cell of the first island is moved into the partition's north
        # band, or at the top down among the partitions.
        shift = 200.0 if level == "rxbf_group" else -100.0
        island = out[spares[0]].split()[1].split("_")[1]
        for i in spares:
            fields = out[i].split()
            if fields[1].split("_")[1] == island:
                fields[9] = f"{float(fields[9]) + shift:.4f}"
                fields[11] = f"{float(fields[11]) + shift:.4f}"
                out[i] = " ".join(fields) + "\n"
    elif kind == "kept":
        # A port buffer is put on the first island.
        fields = out[spares[0]].split()
        out.append(f"port_buffer port_buf_spoiled {' '.join(fields[8:12])}\n")
    return out


EXPECTED = {
    "moved": "changed from",
    "removed": "was removed",
    "resized": "changed from",
    "touchable": "is not dont_touch",
    "region": "north band",
    "kept": "um from port buffer port_buf_spoiled",
}


def main(argv):
    if len(argv) < 4:
        print(__doc__)
        return 2
    level, work, dumps = argv[1], pathlib.Path(argv[2]), [pathlib.Path(d) for d in argv[3:]]
    for dump in dumps:
        if not dump.is_file():
            print(f"FAIL    no dump {dump}")
            return 2
    status = 0
    code, text = run(level, dumps)
    if code != 0:
        print("FAIL    unspoiled dumps do not pass:")
        print(text)
        status = 1
    else:
        print("pass    unspoiled dumps")
    expected = dict(EXPECTED)
    if level == "rxbf_top":
        expected["region"] = "below the north region"
    for kind, message in expected.items():
        folder = work / kind
        shutil.rmtree(folder, ignore_errors=True)
        folder.mkdir(parents=True)
        copies = []
        for dump in dumps:
            copy = folder / dump.name
            shutil.copy(dump, copy)
            copies.append(copy)
        lines = copies[-1].read_text().splitlines(keepends=True)
        copies[-1].write_text("".join(spoil(lines, kind, level)))
        code, text = run(level, copies)
        if code == 1 and message in text:
            print(f"caught  {kind}: {[l for l in text.splitlines() if message in l][0]}")
        else:
            print(f"MISSED  {kind}: exit {code}, no '{message}' in the output")
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv))
