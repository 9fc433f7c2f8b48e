#include <algorithm>
#include <cinttypes>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <memory>
#include <string>
#include <sys/wait.h>
#include <unistd.h>

#include "Vcordic_pair.h"
#include "verilated.h"

namespace {

struct Summary {
    uint64_t inputs = 0;
    uint64_t outputs = 0;
    uint64_t differing = 0;
    uint64_t control_faults = 0;
    uint64_t order_faults = 0;
    int largest = 0;
    int x_low = 32768, x_high = 0, y_low = 32768, y_high = 0;
    int64_t radius = INT64_MAX;
};

void tick(Vcordic_pair& pair) {
    pair.clk = 0;
    pair.eval();
    pair.clk = 1;
    pair.eval();
}

int run_slice(const std::string& folder, int slice, uint64_t first, uint64_t count) {
    auto context = std::make_unique<VerilatedContext>();
    auto pair = std::make_unique<Vcordic_pair>(context.get());

    std::string prefix = folder + "/slice_" + std::to_string(slice);
    FILE* differences = std::fopen((prefix + ".bin").c_str(), "wb");
    if (!differences) {
        std::perror(prefix.c_str());
        return 2;
    }

    // reset
    pair->rst_n = 0;
    pair->in_valid = 0;
    for (int cycle = 0; cycle < 4; cycle++) tick(*pair);
    pair->rst_n = 1;
    tick(*pair);

    Summary summary;
    uint64_t expected = first;
    uint64_t last = first + count;
    uint64_t index = first;
    while (summary.outputs < count) {
        if (index < last) {
            pair->in_valid = 1;
            pair->in_x = static_cast<uint16_t>(index >> 16);
            pair->in_y = static_cast<uint16_t>(index);
            index++;
            summary.inputs++;
        } else {
            pair->in_valid = 0;
        }
        tick(*pair);

        if (pair->original_valid != pair->mutant_valid || pair->original_tag != pair->mutant_tag ||
            pair->original_tap_valid != pair->mutant_tap_valid ||
            pair->original_tap_tag != pair->mutant_tap_tag) {
            summary.control_faults++;
        }
        if (!pair->original_valid) continue;

        // every input must come out once and in order
        if (pair->original_tag != static_cast<uint32_t>(expected)) summary.order_faults++;
        expected++;
        summary.outputs++;

        if (pair->original_angle == pair->mutant_angle) continue;
        summary.differing++;
        int difference = static_cast<int16_t>(pair->mutant_angle - pair->original_angle);
        if (std::abs(difference) > std::abs(summary.largest)) summary.largest = difference;
        int x = std::abs(static_cast<int16_t>(pair->original_tag >> 16));
        int y = std::abs(static_cast<int16_t>(pair->original_tag & 0xFFFF));
        summary.radius = std::min(summary.radius, int64_t(x) * x + int64_t(y) * y);
        if (x < summary.x_low) summary.x_low = x;
        if (x > summary.x_high) summary.x_high = x;
        if (y < summary.y_low) summary.y_low = y;
        if (y > summary.y_high) summary.y_high = y;
        uint32_t record[2] = {pair->original_tag,
                              static_cast<uint32_t>(pair->original_angle) << 16 | pair->mutant_angle};
        std::fwrite(record, sizeof record, 1, differences);
    }
    std::fclose(differences);
    pair->final();

    FILE* text = std::fopen((prefix + ".txt").c_str(), "w");
    std::fprintf(text, "%" PRIu64 " %" PRIu64 " %" PRIu64 " %" PRIu64 " %" PRIu64 " %d %d %d %d %d %" PRId64 "\n",
                 summary.inputs, summary.outputs, summary.differing, summary.control_faults,
                 summary.order_faults, summary.largest, summary.x_low, summary.x_high, summary.y_low,
                 summary.y_high, summary.radius);
    std::fclose(text);
    return 0;
}

}  // namespace

int main(int argc, char** argv) {
    std::string folder = ".";
    int processes = 4;
    uint64_t first = 0;
    uint64_t count = 1ULL << 32;
    for (int arg = 1; arg + 1 < argc; arg += 2) {
        if (!std::strcmp(argv[arg], "--folder")) folder = argv[arg + 1];
        else if (!std::strcmp(argv[arg], "--processes")) processes = std::atoi(argv[arg + 1]);
        else if (!std::strcmp(argv[arg], "--first")) first = std::strtoull(argv[arg + 1], nullptr, 0);
        else if (!std::strcmp(argv[arg], "--count")) count = std::strtoull(argv[arg + 1], nullptr, 0);
        else {
            std::fprintf(stderr, "unknown option %s\n", argv[arg]);
            return 2;
        }
    }

    // one process a slice, each with its own model
    uint64_t share = (count + processes - 1) / processes;
    for (int slice = 0; slice < processes; slice++) {
        uint64_t start = first + slice * share;
        uint64_t size = std::min(share, first + count - start);
        if (fork() == 0) _exit(run_slice(folder, slice, start, size));
    }
    int failed = 0;
    for (int slice = 0; slice < processes; slice++) {
        int status = 0;
        wait(&status);
        if (!WIFEXITED(status) || WEXITSTATUS(status)) failed++;
    }
    if (failed) {
        std::printf("FAIL cordic mutant: %d slices did not finish\n", failed);
        return 2;
    }

    Summary total;
    for (int slice = 0; slice < processes; slice++) {
        std::string name = folder + "/slice_" + std::to_string(slice) + ".txt";
        FILE* text = std::fopen(name.c_str(), "r");
        Summary part;
        if (!text || std::fscanf(text, "%" SCNu64 " %" SCNu64 " %" SCNu64 " %" SCNu64 " %" SCNu64 " %d %d %d %d %d %" SCNd64,
                                 &part.inputs, &part.outputs, &part.differing, &part.control_faults,
                                 &part.order_faults, &part.largest, &part.x_low, &part.x_high, &part.y_low,
                                 &part.y_high, &part.radius) != 11) {
            std::printf("FAIL cordic mutant: no summary in %s\n", name.c_str());
            return 2;
        }
        std::fclose(text);
        total.inputs += part.inputs;
        total.outputs += part.outputs;
        total.differing += part.differing;
        total.control_faults += part.control_faults;
        total.order_faults += part.order_faults;
        if (std::abs(part.largest) > std::abs(total.largest)) total.largest = part.largest;
        if (part.differing) {
            total.x_low = std::min(total.x_low, part.x_low);
            total.x_high = std::max(total.x_high, part.x_high);
            total.y_low = std::min(total.y_low, part.y_low);
            total.y_high = std::max(total.y_high, part.y_high);
            total.radius = std::min(total.radius, part.radius);
        }
    }

    std::printf("inputs %" PRIu64 " outputs %" PRIu64 "\n", total.inputs, total.outputs);
    std::printf("valid or tag differences %" PRIu64 ", outputs out of order %" PRIu64 "\n",
                total.control_faults, total.order_faults);
    std::printf("angle differs for %" PRIu64 " inputs, largest difference %d\n", total.differing, total.largest);
    if (total.differing) {
        std::printf("|in_x| %d to %d, |in_y| %d to %d, shortest vector %.2f\n", total.x_low, total.x_high,
                    total.y_low, total.y_high, std::sqrt(double(total.radius)));
    }
    bool complete = total.inputs == count && total.outputs == count && !total.control_faults && !total.order_faults;
    if (!complete) std::printf("FAIL cordic mutant: inputs lost, reordered or mismatched in valid or tag\n");
    if (complete && !total.differing) std::printf("FAIL cordic mutant: no input tells the mutant apart\n");
    return complete && total.differing ? 0 : 1;
}
