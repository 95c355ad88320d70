// Test runner
#include "check.h"

#include <cstdio>
#include <exception>

namespace check {

namespace {
int failures = 0;
}

std::vector<Test>& registry()
{
    static std::vector<Test> tests;
    return tests;
}

void fail(const char* file, int line, const std::string& message)
{
    ++failures;
    std::printf("  %s:%d: %s\n", file, line, message.c_str());
}

}  // namespace check

int main()
{
    // line buffered, so a crash leaves the lines of the tests before it
    std::setvbuf(stdout, nullptr, _IOLBF, 0);

    int passed = 0, failed = 0;
    for (const check::Test& test : check::registry()) {
        int before = check::failures;
        try {
            test.body();
        } catch (const std::exception& error) {
            check::fail("exception", 0, error.what());
        }
        bool ok = check::failures == before;
        std::printf("%s %s\n", ok ? "pass" : "FAIL", test.name);
        (ok ? passed : failed) += 1;
    }
    std::printf("%d passed, %d failed\n", passed, failed);
    return failed ? 1 : 0;
}
