#!/usr/bin/env python3
import argparse
import os
import sys

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np

FRAME_START = True

# passes in the bench's order with name, width, height, camera, frame start, bypass and recompute masks, steps and
# level number. The bench resets the register port in the middle of A0, B0 and C0, each with passes queued behind
PASSES = (
    ("A0", 32, 8, 1, FRAME_START, 0b1110, 0b0001, (0x0400, 0, 0, 0), 1),
    ("A1", 32, 8, 1, False, 0b1111, 0b0000, (0, 0, 0, 0), 2),
    ("A2", 33, 9, 3, False, 0b1100, 0b0011, (0x0300, 0x0200, 0, 0), 3),
    ("A3", 32, 8, 1, False, 0b1111, 0b0000, (0, 0, 0, 0), 4),
    ("B0", 32, 8, 1, FRAME_START, 0b1110, 0b0001, (0x0400, 0, 0, 0), 5),
    ("B1", 32, 8, 0, False, 0b1111, 0b0000, (0, 0, 0, 0), 6),
    ("C0", 32, 8, 4, False, 0b0111, 0b1000, (0, 0, 0, 0x0400), 7),
    ("C1", 32, 8, 5, False, 0b1111, 0b0000, (0, 0, 0, 0), 8),
)


def image(width, height, seed):
    random = np.random.RandomState(seed)
    return random.randint(0, 4096, size=(height, width)).astype(np.int64)


def threshold_for(model, level):
    # about half of the maxima above zero stay above it
    rows, columns, _ = model.detect(level, 0, 0)
    q = model.hessian_response(level)[rows, columns]
    return int(np.median(q))


def shift_for(model, level):
    # the largest response near 2048, so that a shift of 0 saturates it
    q = model.hessian_response(level)
    return max(1, int(q.max()).bit_length() - 11)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True, help="folder of the reference model")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    sys.path.insert(0, arguments.model)
    import nlss_model as model

    engine = model.Engine()
    passes = []
    inputs = []
    outputs = []
    candidates = []
    kbins = []
    input_base = output_base = candidate_base = 0
    notes = []

    for index, (name, width, height, camera, frame_start, bypass, recompute, steps, level_number) in enumerate(PASSES):
        words = model.descriptor_words(width, height, camera=camera, steps=steps, bypass=bypass, recompute=recompute,
                                       frame_start=frame_start, detector=True, level_number=level_number)
        input_words = model.raw_frame_words(image(width, height, 4000 + index))

        # the pass's output image decides its own values, so that both differ from their reset values in effect
        probe = model.Engine()
        probe.pending = list(engine.pending)
        probe.active = list(engine.active)
        probe.frame_count = engine.frame_count
        output = probe.run_pass(words, input_words).output
        level, _ = model.unpack_words(output, width, height)
        threshold = threshold_for(model, level)
        shift = shift_for(model, level)
        rewrite = 0

        # the values in the registers when the pass is loaded (interface specification, "Outcomes where requests
        # meet", rows on a register-port reset while descriptors are queued and on a write during a pass)
        if name == "A1":
            taken = (0, 0)
        elif name == "A3":
            taken = passes[2][7:9]
            threshold, shift = taken
        elif name == "B1":
            rewrite = shift + 2
            taken = (0, rewrite)
        elif name == "C1":
            rewrite = threshold + threshold // 4
            taken = (rewrite, 0)
        else:
            taken = (threshold, shift)
        engine.write_register(model.ADDRESS_DET_THRESHOLD, taken[0])
        engine.write_register(model.ADDRESS_DET_SHIFT, taken[1])
        result = engine.run_pass(words, input_words)
        if result.rejection is not None:
            raise SystemExit("pass %s rejected by the model: %s" % (name, result.rejection))

        # every pass over a reset must show the reset in its words, or the check could not see a kept value
        if name in ("A1", "B1", "C1"):
            kept = {"A1": (threshold, shift), "B1": (threshold, rewrite), "C1": (rewrite, shift)}[name]
            rows, columns, responses = model.detect(level, *kept)
            kept_words = [model.candidate_word(int(c), int(r), level_number, int(v))
                          for r, c, v in zip(rows, columns, responses)]
            if kept_words == result.candidates[:-1]:
                raise SystemExit("pass %s: the kept values %s give the same candidates as %s" % (name, kept, taken))
            notes.append("%s: %d candidates at threshold %d shift %d, %d with the values kept (%d, %d)"
                         % (name, len(result.candidates) - 1, taken[0], taken[1], len(kept_words), kept[0], kept[1]))
        if len(result.candidates) < 4:
            raise SystemExit("pass %s: only %d candidates" % (name, len(result.candidates) - 1))

        passes.append(tuple(words) + (threshold, shift, rewrite, taken[0], taken[1], input_base, output_base,
                                      len(result.output), candidate_base, len(result.candidates),
                                      result.k_cam[camera], len(input_words)))
        inputs.append(input_words)
        outputs.append(result.output)
        candidates.extend(result.candidates)
        kbins.extend(result.k_cam)
        input_base += len(input_words)
        output_base += len(result.output)
        candidate_base += len(result.candidates)
        notes.append("%s: %dx%d camera %d, threshold %d shift %d written, %d and %d taken, %d candidates and the marker"
                     % (name, width, height, camera, threshold, shift, taken[0], taken[1], len(result.candidates) - 1))

    os.makedirs(arguments.output, exist_ok=True)
    files = {
        "passes.hex": ["%08X" % word for entry in passes for word in entry],
        "input.hex": ["%08X" % word for word in np.concatenate(inputs)],
        "output.hex": ["%08X" % word for word in np.concatenate(outputs)],
        "cand.hex": ["%09X" % word for word in candidates],
        "kbins.hex": ["%08X" % word for word in kbins],
    }
    for name, lines in files.items():
        with open(os.path.join(arguments.output, name), "w") as handle:
            handle.write("\n".join(lines) + "\n")
    with open(os.path.join(arguments.output, "case.txt"), "w") as handle:
        handle.write("\n".join(notes) + "\n")
    print("\n".join(notes))


if __name__ == "__main__":
    main()
