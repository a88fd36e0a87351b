// -----------------------------------------------------------------------------
// idle_power_count.cpp : net toggles and high time per power window
// -----------------------------------------------------------------------------

#include <cstdint>
#include <cstdio>
#include <vector>

#include "svdpi.h"

namespace {

struct Window {
    int64_t from = 0;
    int64_t to = 0;

    bool holds(int64_t time) const { return time >= from && time < to; }

    int64_t overlap(int64_t start, int64_t stop) const {
        const int64_t low = start > from ? start : from;
        const int64_t high = stop < to ? stop : to;
        return high > low ? high - low : 0;
    }
};

struct Bit {
    uint64_t toggles[2] = {0, 0};
    int64_t high[2] = {0, 0};
    int64_t since = 0;
};

struct Word {
    uint64_t settled = 0;
    uint64_t latest = 0;
    int64_t time = 0;
    bool sampled = false;
    Bit bits[64];
};

Window windows[2];
std::vector<Word> words;

// Changes within one time step are delta-cycle steps of the zero-delay netlist,
// so only the value a word holds when time moves on is counted.
void settle(Word& word) {
    for (uint64_t changed = word.settled ^ word.latest; changed; changed &= changed - 1) {
        const int index = __builtin_ctzll(changed);
        Bit& bit = word.bits[index];
        const bool was_high = word.settled >> index & 1;
        for (int w = 0; w < 2; w++) {
            bit.toggles[w] += windows[w].holds(word.time);
            if (was_high)
                bit.high[w] += windows[w].overlap(bit.since, word.time);
        }
        bit.since = word.time;
    }
    word.settled = word.latest;
}

}  // namespace

extern "C" void idle_power_open(int count, long long full_from, long long full_to, long long idle_from,
                                long long idle_to) {
    if (static_cast<int>(words.size()) < count)
        words.resize(count);
    windows[0] = {full_from, full_to};
    windows[1] = {idle_from, idle_to};
}

extern "C" void idle_power_sample(int index, long long value, long long time_ps) {
    if (index >= static_cast<int>(words.size()))
        words.resize(index + 1);
    Word& word = words[index];
    if (time_ps != word.time)
        settle(word);
    word.latest = static_cast<uint64_t>(value);
    word.time = time_ps;
    word.sampled = true;
}

// One line per net in word order: full toggles, full high time, idle toggles
// and idle high time, in picoseconds. A word that was never sampled has no
// known value, and the header says how many there were.
extern "C" void idle_power_close(const char* file, long long time_ps) {
    FILE* out = fopen(file, "w");
    if (!out) {
        fprintf(stderr, "idle_power_count: cannot write %s\n", file);
        return;
    }
    int unsampled = 0;
    for (const Word& word : words)
        unsampled += !word.sampled;
    fprintf(out, "end_ps %lld words %zu unsampled %d\n", time_ps, words.size(), unsampled);
    for (Word& word : words) {
        settle(word);
        for (Bit& bit : word.bits) {
            const bool high = word.settled >> (&bit - word.bits) & 1;
            for (int w = 0; w < 2; w++) {
                if (high)
                    bit.high[w] += windows[w].overlap(bit.since, time_ps);
            }
            fprintf(out, "%llu %lld %llu %lld\n", static_cast<unsigned long long>(bit.toggles[0]),
                    static_cast<long long>(bit.high[0]), static_cast<unsigned long long>(bit.toggles[1]),
                    static_cast<long long>(bit.high[1]));
        }
    }
    fclose(out);
}
