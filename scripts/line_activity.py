#!/usr/bin/env python3
# ==============================================================================
# line_activity.py : runs, merges and closings per line of every bench image
# ==============================================================================

import argparse
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))
sys.path.insert(0, str(ROOT / "tb"))

from model import bfe_model  # noqa: E402
import gen_vectors  # noqa: E402


def bench_images(cases):
    """The test images and the frames that the vector generator builds itself."""
    images = []
    for path in sorted(pathlib.Path(cases).glob("*.pgm")):
        images.append((path.stem, gen_vectors.read_pgm(path)[0]))
    dots, _ = gen_vectors.stall_images()
    images += [("tb_busy", gen_vectors.busy_image()), ("tb_small", gen_vectors.small_image()),
               ("tb_find_rank", gen_vectors.find_rank_image()), ("tb_end_closes", gen_vectors.end_closes_image()),
               ("tb_threshold", gen_vectors.threshold_image()),
               ("tb_stall_fill", dots), ("tb_crop", gen_vectors.crop_image()), ("tb_tall", gen_vectors.tall_image())]
    return images


def main():
    parser = argparse.ArgumentParser(description="Per-line labeler and bank activity of the bench images")
    parser.add_argument("--cases", default=str(ROOT / "tests" / "cases"))
    args = parser.parse_args()

    print(f"{'image':17s} {'size':>10s} | {'most in one line':^27s} | {'mean per line':^27s} | {'frame':>5s}")
    print(f"{'':17s} {'':>10s} | {'runs':>5s} {'merges':>6s} {'closes':>6s} {'cycles':>6s} | "
          f"{'runs':>6s} {'merges':>6s} {'closes':>5s} {'cycles':>6s} | {'end':>5s}")
    for name, image in bench_images(args.cases):
        frame = gen_vectors.crop(image)
        result = bfe_model.process_frames([frame], threshold=gen_vectors.THRESHOLD,
                                          ext_dirs=gen_vectors.EXT_DIRS)[0]
        lines = result.line_stats
        count = len(lines)
        print(f"{name:17s} {len(frame[0]):4d} x {count:4d} | "
              f"{max(line.runs for line in lines):5d} {max(line.merges for line in lines):6d} "
              f"{max(line.closings for line in lines):6d} {max(result.bank_cycles):6d} | "
              f"{sum(line.runs for line in lines) / count:6.1f} {sum(line.merges for line in lines) / count:6.1f} "
              f"{sum(line.closings for line in lines) / count:5.2f} {sum(result.bank_cycles) / count:6.1f} | "
              f"{result.frame_end_closings:5d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
