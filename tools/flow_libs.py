import glob
import os

MACROS = ["fakeram7_2048x39", "fakeram_256x128", "fakeram7_64x256", "fakeram7_64x28"]


def slow_libraries():
    folder = os.path.join(os.environ["PLATFORM_DIR"], "lib", "NLDM")
    found = []
    for flavour in ("LVT", "SLVT"):
        for group in ("SIMPLE", "INVBUF", "AO", "OA"):
            found += sorted(glob.glob(f"{folder}/asap7sc7p5t_{group}_{flavour}_SS_nldm_*.lib.gz"))
        found.append(f"{folder}/asap7sc7p5t_SEQ_{flavour}_SS_nldm_220123.lib")
    found += [f"{folder}/{macro}.lib" for macro in MACROS]
    return found


if __name__ == "__main__":
    print(" ".join(slow_libraries()))
