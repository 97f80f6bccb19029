# Chalk-CSU model self-test

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from chalk_csu_model import (ChargeSpreader, Origin, Particle, origin_after_config_reset, products, weights,
                             to_signed)


def particle_at(ix, tx, iy, ty, iz, tz, q, last=False):
    return Particle((ix << 12) | tx, (iy << 12) | ty, (iz << 12) | tz, q, last)


def spread(particles, origin=None):
    model = ChargeSpreader()
    planes = []
    for particle in particles:
        planes.extend(model.push(particle, origin)[1])
    return model, planes


def point(plane, x, y):
    return to_signed(plane.points[32 * y + x], 32)


def test_weights_at_zero():
    assert weights(0) == (682, 2730, 682, 0)


def test_weights_at_half():
    # 2048^3 / (6 * 2^24) = 85.3 and 23 * 2^33 / (6 * 2^24) = 1962.7
    assert weights(2048) == (85, 1962, 1962, 85)


def test_weights_at_top():
    # with a = 4096 and T = a - 1: W1 = (a^3 + 3a^2 + 3a - 3) / 6a^2, W2 = (4a^3 - 6a + 3) / 6a^2
    assert weights(4095) == (0, 683, 2730, 682)


def test_weights_fit_twelve_bits():
    for t in range(4096):
        assert all(0 <= w < 4096 for w in weights(t))


def test_products_truncate_toward_minus_infinity():
    w = weights(0)
    assert products(16, w, w, w)[1][1][1] == 1212
    # -2730 * 2730 / 4096 = -1819.6 and -1820 * 2730 / 4096 = -1213.03
    assert products(-16, w, w, w)[1][1][1] == -1214


def test_single_particle_stencil_sum():
    model, planes = spread([particle_at(5, 0, 7, 0, 20, 0, 16, last=True)])
    assert [p.plane for p in planes] == [19, 20, 21, 22]
    assert [p.frame_last for p in planes] == [False, False, False, True]
    sums = [sum(to_signed(v, 32) for v in p.points) for p in planes]
    assert sums == [674, 2720, 674, 0]
    assert point(planes[1], 5, 7) == 1212
    assert point(planes[1], 4, 7) == 302
    assert point(planes[0], 4, 6) == 18
    assert model.particles == 1 and model.planes == 4 and model.frames == 1


def test_negative_point_wraps_to_32_bits():
    _, planes = spread([particle_at(5, 0, 7, 0, 20, 0, -16, last=True)])
    assert planes[1].points[32 * 7 + 5] == 0xFFFFFB42


def test_accumulator_wraps_modulo_2_32():
    particles = [particle_at(5, 0, 7, 0, 20, 0, 32767) for _ in range(2000)]
    particles[-1].last = True
    _, planes = spread(particles)
    single = products(32767, weights(0), weights(0), weights(0))[1][1][1]
    assert planes[1].points[32 * 7 + 5] == (single * len(particles)) & 0xFFFFFFFF


def test_row_wraps_at_x_31_and_y_0():
    _, planes = spread([particle_at(31, 0, 0, 0, 20, 0, 16, last=True)])
    centre = planes[1]
    assert point(centre, 31, 0) == 1212
    assert point(centre, 30, 0) == 302
    assert point(centre, 0, 0) == 302
    assert point(centre, 1, 0) == 0
    assert point(centre, 31, 31) == 302
    assert point(centre, 31, 1) == 302
    assert point(centre, 29, 0) == 0


def test_word_layout():
    _, planes = spread([particle_at(9, 0, 1, 0, 20, 0, 16, last=True)])
    word = planes[1].word(4 * 1 + 1)
    assert (word >> 32) & 0xFFFFFFFF == 1212
    assert word & 0xFFFFFFFF == 302
    assert (word >> 64) & 0xFFFFFFFF == 302
    beats = list(planes[3].beats())
    assert len(beats) == 128
    assert beats[127][1] == 1 and beats[126][1] == 0
    assert beats[0][2] == 22 | 0x100


def test_frame_across_z_wrap():
    _, planes = spread([particle_at(3, 0, 3, 0, 0, 1024, 16),
                        particle_at(3, 0, 3, 0, 1, 0, 16, last=True)])
    assert [p.plane for p in planes] == [255, 0, 1, 2, 3]
    assert planes[-1].frame_last and not planes[-2].frame_last


def test_origin_subtraction_wraps():
    origin = Origin(1 << 12, 2 << 12, 3 << 12)
    _, planes = spread([particle_at(0, 0, 1, 0, 2, 0, 16, last=True)], origin)
    assert [p.plane for p in planes] == [254, 255, 0, 1]
    assert point(planes[1], 31, 31) == 1212


def test_multi_plane_advance_gives_zero_planes():
    _, planes = spread([particle_at(5, 0, 5, 0, 10, 0, 16),
                        particle_at(5, 0, 5, 0, 20, 0, 16, last=True)])
    assert [p.plane for p in planes] == list(range(9, 23))
    assert all(v == 0 for p in planes[4:10] for v in p.points)
    assert any(v != 0 for v in planes[10].points)


def test_out_of_order_particle_is_dropped():
    model, planes = spread([particle_at(5, 0, 5, 0, 10, 0, 16),
                            particle_at(5, 0, 5, 0, 8, 0, 16),
                            particle_at(5, 0, 5, 0, 10, 0, 16, last=True)])
    assert model.particles == 2 and model.out_of_order == 1
    assert point(planes[1], 5, 5) == 2 * 1212


def test_dropped_last_ends_frame():
    model, planes = spread([particle_at(5, 0, 5, 0, 10, 0, 16),
                            particle_at(5, 0, 5, 0, 200, 0, 16, last=True),
                            particle_at(5, 0, 5, 0, 50, 0, 16, last=True)])
    assert [p.plane for p in planes] == [9, 10, 11, 12, 49, 50, 51, 52]
    assert model.frames == 2 and model.out_of_order == 1 and model.particles == 2


def test_offset_127_advances_and_128_is_out_of_order():
    model, _ = spread([particle_at(0, 0, 0, 0, 10, 0, 16),
                       particle_at(0, 0, 0, 0, 138, 0, 16),
                       particle_at(0, 0, 0, 0, 137, 0, 16, last=True)])
    assert model.out_of_order == 1
    _, planes = spread([particle_at(0, 0, 0, 0, 10, 0, 16),
                        particle_at(0, 0, 0, 0, 137, 0, 16, last=True)])
    assert len(planes) == 131


def spread_outcomes(particles, model):
    planes = []
    outcomes = []
    for particle in particles:
        planes.extend(model.push(particle)[1])
        outcomes.append(model.last_outcome)
    return planes, outcomes


def auto_drop_stream():
    return [particle_at(5, 0, 5, 0, 10, 0, 16),
            particle_at(5, 0, 5, 0, 8, 0, 16),
            particle_at(20, 0, 5, 0, 11, 0, 16),
            particle_at(5, 0, 5, 0, 200, 0, 16),
            particle_at(5, 0, 5, 0, 11, 0, 16),
            particle_at(5, 0, 5, 0, 3, 0, 16, last=True),
            particle_at(5, 0, 5, 0, 40, 0, 16, last=True)]


def test_auto_drop_matches_software_drop():
    held_model = ChargeSpreader()
    held_planes, held_outcomes = spread_outcomes(auto_drop_stream(), held_model)
    auto_model = ChargeSpreader(auto_drop=True)
    auto_planes, auto_outcomes = spread_outcomes(auto_drop_stream(), auto_model)
    assert [p.points for p in auto_planes] == [p.points for p in held_planes]
    assert [(p.plane, p.frame_last) for p in auto_planes] == [(p.plane, p.frame_last) for p in held_planes]
    assert held_outcomes == ["added", "held", "added", "held", "added", "held", "added"]
    assert auto_outcomes == ["added", "dropped", "added", "dropped", "added", "dropped", "added"]
    assert held_model.held == 3 and held_model.auto_dropped == 0
    assert auto_model.held == 0 and auto_model.auto_dropped == 3


def test_auto_drop_counts_once_and_adds_nothing():
    model = ChargeSpreader(auto_drop=True)
    planes, _ = spread_outcomes(auto_drop_stream()[:6], model)
    assert model.particles == 3 and model.out_of_order == 3
    # planes 10 and 11 each take one centre and one edge at (5, 5)
    assert [p.plane for p in planes[:3]] == [9, 10, 11]
    assert point(planes[1], 5, 5) == 1212 + 302
    assert point(planes[2], 5, 5) == 1212 + 302 and point(planes[2], 20, 5) == 1212


def test_auto_dropped_last_ends_frame():
    model = ChargeSpreader(auto_drop=True)
    planes, _ = spread_outcomes(auto_drop_stream(), model)
    assert [p.plane for p in planes] == [9, 10, 11, 12, 13, 39, 40, 41, 42]
    assert [p.frame_last for p in planes].count(True) == 2 and planes[4].frame_last
    assert model.frames == 2 and model.planes == 9


def test_auto_drop_set_and_cleared_between_particles():
    model = ChargeSpreader()
    stream = auto_drop_stream()
    outcomes = []
    for index, particle in enumerate(stream):
        model.auto_drop = index >= 3
        model.push(particle)
        outcomes.append(model.last_outcome)
    assert outcomes == ["added", "held", "added", "dropped", "added", "dropped", "added"]
    assert model.held == 1 and model.auto_dropped == 2 and model.out_of_order == 3


def test_core_reset_keeps_auto_drop_and_config_reset_clears_it():
    model = ChargeSpreader(auto_drop=True)
    model.push(particle_at(5, 0, 5, 0, 10, 0, 16))
    model.reset()
    assert model.auto_drop and model.out_of_order == 0 and model.auto_dropped == 0
    model.config_reset()
    assert not model.auto_drop
    model.push(particle_at(5, 0, 5, 0, 10, 0, 16))
    model.push(particle_at(5, 0, 5, 0, 9, 0, 16))
    assert model.last_outcome == "held" and model.held == 1


def test_control_write_takes_auto_drop_from_bit_1():
    model = ChargeSpreader(auto_drop=True)
    model.push(particle_at(5, 0, 5, 0, 10, 0, 16))
    model.write_control(1)
    assert not model.auto_drop
    model.push(particle_at(5, 0, 5, 0, 9, 0, 16))
    assert model.last_outcome == "held"
    model.write_control(3)
    assert model.auto_drop
    model.push(particle_at(5, 0, 5, 0, 8, 0, 16))
    assert model.last_outcome == "dropped" and model.out_of_order == 2 and model.particles == 1


def test_origin_clears_two_edges_after_config_reset():
    written = Origin(0, 0, 0x03000)
    particle = particle_at(4, 0, 4, 0, 50, 0, 1000, last=True)
    first_planes = []
    for edge in range(-1, 5):
        _, planes = spread([particle], origin_after_config_reset(written, edge))
        first_planes.append(planes[0].plane)
    assert first_planes == [46, 46, 46, 46, 49, 49]

    # check tuser at Rl + 2 and Rl + 3
    _, planes = spread([particle], origin_after_config_reset(written, 2))
    assert next(planes[0].beats())[2] == 0x02E and next(planes[3].beats())[2] == 0x131
    _, planes = spread([particle], origin_after_config_reset(written, 3))
    assert next(planes[0].beats())[2] == 0x031 and next(planes[3].beats())[2] == 0x134

    # keep every register of the old value
    written = Origin(0x00800, 0x01C00, 0x03000)
    kept = origin_after_config_reset(written, 2)
    assert kept is not written and (kept.x, kept.y, kept.z) == (0x00800, 0x01C00, 0x03000)
    cleared = origin_after_config_reset(written, 3)
    assert (cleared.x, cleared.y, cleared.z) == (0, 0, 0)


if __name__ == "__main__":
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    for test in tests:
        print(f"running {test.__name__}")
        test()
    print(f"{len(tests)} tests passed")
