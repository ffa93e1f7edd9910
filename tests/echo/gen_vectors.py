import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))
import laoag_model as model  # noqa: E402


def field(value, bits):
    return value & ((1 << bits) - 1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--count", type=int, default=20000)
    parser.add_argument("--seed", type=int, default=5)
    parser.add_argument("--spoil", type=int, default=None,
                        help="vector whose expected freq is made wrong by one LSB")
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    lines = []
    for number in range(arguments.count):
        # Full-scale accumulators saturate y and pe, small ones leave the loop in its linear range.
        full = rng.random() < 0.3
        span = (1 << 47) if full else (1 << 38)
        near0, near1, far_re, far_im = (rng.randint(-span, span - 1) for _ in range(4))
        rx, e_prev, z_prev, phi = (rng.randint(-32768, 32767) for _ in range(4))
        freq = rng.choice([rng.randint(-8192, 8191), 8191, -8192, rng.randint(-200, 200)])
        loop_k1, loop_k2 = rng.randint(0, 15), rng.randint(0, 15)
        echo = model.echo_finish(near0 + near1, far_re, far_im, rx, e_prev, z_prev, phi, freq,
                                 loop_k1, loop_k2)
        expected_freq = echo.freq + (1 if number == arguments.spoil else 0)
        values = [field(near0, 48), field(near1, 48), field(far_re, 48), field(far_im, 48)]
        values += [field(value, 16) for value in (rx, e_prev, z_prev, phi, freq)]
        values += [loop_k1, loop_k2]
        values += [field(value, 16) for value in (echo.e, echo.z_re, echo.phi, expected_freq,
                                                  echo.far_err_re, echo.far_err_im)]
        lines.append(" ".join(f"{value:x}" for value in values))
    pathlib.Path(arguments.out).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
