#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <sys/wait.h>
#include <unistd.h>

namespace {

constexpr int SIZE = 64;
int cosine[SIZE];
int sine[SIZE];
int first_exponent[SIZE];
int second_exponent[SIZE];

int saturate(int64_t value) { return value > 32767 ? 32767 : value < -32768 ? -32768 : static_cast<int>(value); }

void tables() {
    for (int e = 0; e < SIZE; e++) {
        cosine[e] = static_cast<int>(std::floor(16384 * std::cos(2 * M_PI * e / 64) + 0.5));
        sine[e] = static_cast<int>(std::floor(16384 * std::sin(2 * M_PI * e / 64) + 0.5));
    }
    for (int p = 0; p < SIZE; p++) {
        first_exponent[p] = (p & 15) * (((p >> 5) & 1) + 2 * ((p >> 4) & 1));
        int q = p & 15;
        second_exponent[p] = 4 * (q & 3) * (((q >> 3) & 1) + 2 * ((q >> 2) & 1));
    }
}

// forward 64-point transform, bit exact with the reference model
void transform(int* re, int* im) {
    auto butterfly = [&](int span, bool quarter) {
        for (int base = 0; base < SIZE; base += 2 * span) {
            for (int n = 0; n < span; n++) {
                int a = base + n, b = a + span;
                int bre = re[b], bim = im[b];
                if (quarter && (b & span) && (b & 2 * span)) {
                    int t = bre;
                    bre = bim;
                    bim = -t;
                }
                int are = re[a], aim = im[a];
                re[a] = (are + bre) >> 1;
                im[a] = (aim + bim) >> 1;
                re[b] = (are - bre) >> 1;
                im[b] = (aim - bim) >> 1;
            }
        }
    };
    auto twiddle = [&](const int* exponent) {
        for (int p = 0; p < SIZE; p++) {
            int e = exponent[p] & 63;
            int64_t c = cosine[e], s = -sine[e];
            int64_t r = re[p], i = im[p];
            re[p] = saturate((r * c - i * s + 8192) >> 14);
            im[p] = saturate((r * s + i * c + 8192) >> 14);
        }
    };
    butterfly(32, false);
    butterfly(16, true);
    twiddle(first_exponent);
    butterfly(8, false);
    butterfly(4, true);
    twiddle(second_exponent);
    butterfly(2, false);
    butterfly(1, true);
}

struct Result {
    uint64_t rows = 0;
    double excess = -1e9;
    int excess_row[16];
    int excess_count = 0;
    int excess_output = 0;
    int excess_re = 0, excess_im = 0;
    int64_t magnitude = 0;
    int magnitude_row[16];
    int magnitude_count = 0;
    int magnitude_re = 0, magnitude_im = 0;
    uint64_t reaching = 0;
};

int64_t reach;

int limit, top;
int chosen[16];
Result result;

void evaluate(int count) {
    int re[SIZE] = {0}, im[SIZE] = {0};
    int sum = count;
    for (int k = 0; k < count; k++) re[chosen[k]] += 64;
    transform(re, im);
    result.rows++;

    // every component of the row must fit the pass maximum
    int where = 0;
    int64_t magnitude = 0;
    for (int p = 0; p < SIZE; p++) {
        int a = std::abs(re[p]), b = std::abs(im[p]);
        if (a > top || b > top) return;
        int64_t m = int64_t(re[p]) * re[p] + int64_t(im[p]) * im[p];
        if (p && m > magnitude) {
            magnitude = m;
            where = p;
        }
    }
    if (magnitude >= reach) result.reaching++;
    if (magnitude > result.magnitude) {
        result.magnitude = magnitude;
        result.magnitude_count = count;
        std::memcpy(result.magnitude_row, chosen, sizeof chosen);
        result.magnitude_re = re[where];
        result.magnitude_im = im[where];
    }
    double excess = std::sqrt(double(magnitude)) - sum;
    if (excess > result.excess) {
        result.excess = excess;
        result.excess_count = count;
        std::memcpy(result.excess_row, chosen, sizeof chosen);
        result.excess_output = where;
        result.excess_re = re[where];
        result.excess_im = im[where];
    }
}

void descend(int depth, int lowest, int slice, int slices) {
    for (int n = lowest; n < SIZE; n++) {
        chosen[depth] = n;
        // the first two positions deal the work out to the processes
        if (depth == 1 && (chosen[0] * SIZE + n) % slices != slice) continue;
        if (depth >= 1 || slice == 0) evaluate(depth + 1);
        if (depth + 1 < limit) descend(depth + 1, n, slice, slices);
    }
}

}  // namespace

int main(int argc, char** argv) {
    if (argc < 4) {
        std::fprintf(stderr, "usage: cordic_rows LIMIT TOP PROCESSES [REACH]\n");
        return 2;
    }
    tables();
    limit = std::atoi(argv[1]);
    top = std::atoi(argv[2]);
    int slices = std::atoi(argv[3]);
    reach = argc > 4 ? std::atoll(argv[4]) : INT64_MAX;

    for (int slice = 0; slice < slices; slice++) {
        if (fork() == 0) {
            descend(0, 0, slice, slices);
            std::printf("slice %d rows %llu excess %.4f output %d (%d, %d) row", slice,
                        (unsigned long long)result.rows, result.excess, result.excess_output, result.excess_re,
                        result.excess_im);
            for (int k = 0; k < result.excess_count; k++) std::printf(" %d", result.excess_row[k]);
            std::printf(", largest squared magnitude %lld (%d, %d) row", (long long)result.magnitude,
                        result.magnitude_re, result.magnitude_im);
            for (int k = 0; k < result.magnitude_count; k++) std::printf(" %d", result.magnitude_row[k]);
            std::printf(", rows reaching %llu\n", (unsigned long long)result.reaching);
            std::fflush(stdout);
            _exit(0);
        }
    }
    int failed = 0;
    for (int slice = 0; slice < slices; slice++) {
        int status = 0;
        wait(&status);
        if (!WIFEXITED(status) || WEXITSTATUS(status)) failed++;
    }
    return failed ? 1 : 0;
}
