"""Measures the loop on one long burst against the transmitter, for the specification's stability table."""

import argparse
import os
import sys
from concurrent.futures import ProcessPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from bcdr_model import FRAME_SYMBOLS, S27, T_NOM, Model  # noqa: E402
import gen_cases  # noqa: E402
from gen_cases import C0, FRAME_CYCLES, SYMBOL_SAMPLES, Bench, Onu, Scenario, setup  # noqa: E402

SETTINGS = [(255, 255, 255, 255), (255, 0, 255, 0), (128, 128, 128, 128), (64, 16, 64, 16),
            (255, 255, 21, 21), (1, 1, 1, 1)]
ONU_ID = 3
LENGTH = 24000
PREAMBLE_TYPE = 3
START_ERROR = 0.15
# F after the preamble is read once the last acquisition update is applied, 13 cycles
# after the preamble's last symbol
PREAMBLE_END = 256 + 13 * 12


class Probe(Bench):
    """Bench that also reads the phase of every symbol that the model's NCO takes in the burst."""

    def __init__(self, scenario, model, onu, start):
        super().__init__(scenario)
        self.model = model
        self.period = SYMBOL_SAMPLES * (1 + onu.ppm * 1e-6)
        self.first = 12 * C0 + (FRAME_SYMBOLS + start) * SYMBOL_SAMPLES + onu.phase
        self.errors = []
        self.preamble_frequency = None
        self.final_frequency = None

    def core_outputs(self, n, outputs):
        # edge n has just made cycle n-1's symbol record
        super().core_outputs(n, outputs)
        info = self.model.core.pipe[0]
        if info is None:
            return
        lo, first, acc, period, end = info[0], info[2], info[7], info[8], info[6]
        position = 12 * (n - 1) + (acc + lo * period) / S27
        self.errors.append((first, (position - self.first - first * self.period) / self.period))
        if self.preamble_frequency is None and first >= PREAMBLE_END:
            self.preamble_frequency = self.model.core.frequency
        if end:
            self.final_frequency = self.model.core.frequency


def measure(gains, sign, seed, ppm):
    sc = Scenario("loop_stability", 0, seed)
    onu = Onu(ONU_ID, float(sc.random.uniform(-0.3, 0.3)), ppm)
    # anywhere in frame 1 that ends within it
    start = int(sc.random.integers(0, FRAME_SYMBOLS - LENGTH + 1))
    setup(sc, [], gains=gains)
    stored = onu.phase + sign * START_ERROR * SYMBOL_SAMPLES
    sc.baseline(20, onu.onu, onu.baseline_word(phase=stored))
    sc.map(400, onu.onu, start, LENGTH, PREAMBLE_TYPE, 1)
    sc.transmit(onu, 1, start, LENGTH, PREAMBLE_TYPE)
    sc.cycles = C0 + FRAME_CYCLES + int((start + LENGTH) / 11.7) + 200
    sc.finish_samples()
    model = Model()
    bench = Probe(sc, model, onu, start)
    model.run(sc.cycles, bench)
    if bench.final_frequency is None or bench.errors[-1][0] < LENGTH - 12:
        raise RuntimeError(f"{gains} {sign:+d} seed {seed}: the burst did not end")
    # a stored offset beyond the clamp would start from another error. The NCO waits at T_NOM, which is
    # 0.36 phase unit short, from the preload to the burst, so a late burst starts up to 0.004 symbol early.
    if abs(bench.errors[0][1] - sign * START_ERROR) > 0.006:
        raise RuntimeError(f"{gains} {sign:+d} seed {seed}: starting error {bench.errors[0][1]:.3f}")
    second_half = [abs(error) for index, error in bench.errors if index >= LENGTH // 2]
    return {
        "gains": gains,
        "sign": sign,
        "seed": seed,
        "symbol": start,
        "start": bench.errors[0][1],
        "end": bench.errors[-1][1],
        "largest": max(second_half),
        "preamble_ppm": bench.preamble_frequency / T_NOM * 1e6,
        "ppm": bench.final_frequency / T_NOM * 1e6,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seeds", type=int, nargs="+", default=list(range(1, 49)))
    parser.add_argument("--ppm", type=float, default=60.0, help="ONU symbol period above nominal")
    parser.add_argument("--level", type=float, default=21.0, help="LSB of PAM4 level 3")
    parser.add_argument("--gains", help="one setting, as KP_ACQ,KI_ACQ,KP_TRK,KI_TRK")
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()
    # the transmitter takes its amplitude from the generator's module, and the workers inherit it
    gen_cases.AMPLITUDE = arguments.level / 3
    settings = [tuple(int(value) for value in arguments.gains.split(","))] if arguments.gains else SETTINGS
    runs = [(gains, sign, seed, arguments.ppm) for gains in settings for sign in (-1, 1) for seed in arguments.seeds]
    with ProcessPoolExecutor(arguments.jobs) as pool:
        results = list(pool.map(measure, *zip(*runs)))
    print("gains                sign seed  start_symbol  start_error  end_error  largest_2nd_half  preamble_ppm  final_ppm")
    for result in results:
        gains = ",".join(str(value) for value in result["gains"])
        print(f"{gains:20s} {result['sign']:+d}   {result['seed']:4d}  {result['symbol']:12d}  {result['start']:+11.3f}  "
              f"{result['end']:+9.3f}  {result['largest']:16.3f}  {result['preamble_ppm']:+12.1f}  {result['ppm']:+9.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
