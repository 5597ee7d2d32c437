#!/usr/bin/env bash
# ============================================================================
# gating_checks.sh : clock-mux gating checks over modes and corners
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

reports=""
if [ "${1:-}" = "--reports" ]; then
    reports=$2
    shift 2
fi
modes=${*:-high low scan capture}
corners=${CORNERS:-ss ff}

# ----------------------------------------------------------------------------
# Timer sessions
# ----------------------------------------------------------------------------

# With --reports DIR the sessions are skipped and the table is rebuilt from
# the reports already in DIR.
if [ -z "$reports" ]; then
    reports=${FLAT_BUILD:-build/flat}${FLAT_TAG:+/$FLAT_TAG}
    mkdir -p $reports
    for mode in $modes; do
        for corner in $corners; do
            rm -f $reports/$mode/$corner/gating.rpt $reports/$mode/$corner/session.log
        done
    done
    start=$SECONDS
    CORNERS="$corners" FLAT_ALSO=gating_checks FLAT_EXIT_ON=gating_checks FLAT_SUMMARY=gating \
        scripts/flat_timing.sh $modes 2>&1 | tee $reports/gating_run.log
    echo "sessions took $((SECONDS - start)) s"
fi

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

# A report that is missing, a row that does not parse, an expected check
# without a row and a session that did not pass all count as failures.
table=$reports/gating_table.txt
{
    echo "run directory  $(cd $reports && pwd)"
    echo "commit         $(git describe --always --dirty --abbrev=7)"
    echo "date           $(date '+%F %T')"
    grep -h '^input ' $reports/gating_run.log 2>/dev/null
    echo
    for mode in $modes; do
        for corner in $corners; do
            awk -v mode=$mode -v corner=$corner -v report=$reports/$mode/$corner/gating.rpt \
                -v session=$reports/$mode/$corner/session.log '
            BEGIN {
                split("u_dfi_clk_mux u_phy_clk_mux0 u_phy_clk_mux1 u_phy_clk_mux2 u_phy_clk_mux3", muxes, " ")
                split("u_icg_h/ENA u_icg_l/ENA", pins, " ")
                split("setup hold", checks, " ")

                # Table block of the report
                state = "title"
                while ((getline line < report) > 0) {
                    if (state == "title") {
                        if (line != "gating checks, " mode " " corner) {
                            problem("title \"" line "\"")
                            break
                        }
                        state = "header"
                    } else if (state == "header") {
                        if (line !~ /^  mux +mode +corner +check +slack ps +status$/) {
                            problem("header \"" line "\"")
                            break
                        }
                        state = "rows"
                    } else if (line == "") {
                        state = "end"
                        break
                    } else {
                        row(line)
                    }
                }
                close(report)
                if (state == "title")
                    problem("no report " report)
                else if (state == "rows")
                    problem("table not closed")

                # Expected checks without a row
                for (m = 1; m <= 5; m++)
                    for (p = 1; p <= 2; p++)
                        for (c = 1; c <= 2; c++)
                            if (!((muxes[m] " " pins[p] " " checks[c]) in seen))
                                print_row(muxes[m], pins[p] " " checks[c], "-", "MISSING")

                # Session verdict, which also covers annotation and links
                verdict = ""
                while ((getline line < session) > 0)
                    if (line ~ "^(PASS|FAIL) gating/" mode "/" corner " ")
                        verdict = line
                close(session)
                if (verdict !~ /^PASS /)
                    problem(verdict == "" ? "no session verdict" : verdict)
            }

            function row(line,    field, slack, status, key) {
                if (line !~ /^  u_[a-z_0-9]+ +[a-z]+ +[a-z]+ +u_[a-z_]+\/[A-Z0-9]+ (setup|hold) +(-?[0-9]+\.[0-9]+|-) +(PASS|FAIL|MISSING)$/) {
                    problem("unparsed row \"" line "\"")
                    return
                }
                split(line, field, " ")
                if (field[2] != mode || field[3] != corner) {
                    problem("row of " field[2] " " field[3] " in the " mode " " corner " report")
                    return
                }
                key = field[1] " " field[4] " " field[5]
                if (key in seen) {
                    problem("second row for " key)
                    return
                }
                seen[key] = 1
                slack = field[6]
                status = (slack == "-") ? "MISSING" : (slack + 0 < 0 ? "FAIL" : "PASS")
                print_row(field[1], field[4] " " field[5], slack, status)
            }

            function print_row(mux, check, slack, status) {
                printf "  %-16s %-8s %-6s %-18s %10s  %s\n", mux, mode, corner, check, slack, status
                print status > "/dev/stderr"
            }

            function problem(text) {
                printf "  %-16s %-8s %-6s %-18s %10s  %s (%s)\n", "-", mode, corner, "-", "-", "FAIL", text
                print "FAIL" > "/dev/stderr"
            }'
        done
    done
} > $table.rows 2> $table.status

{
    sed -n '1,/^$/p' $table.rows
    printf "  %-16s %-8s %-6s %-18s %10s  %s\n" mux mode corner check "slack ps" status
    sed -n '/^$/,$p' $table.rows | sed 1d
} > $table
rm -f $table.rows

cat $table
passed=$(grep -c '^PASS$' $table.status)
failed=$(grep -vc '^PASS$' $table.status)
rm -f $table.status
echo "table $table"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
