# Runs

| run | commit | stage reached | WNS (ns) | TNS (ns) | hold (ns) | overflow | DRC | area (um2) |
|---|---|---|---|---|---|---|---|---|

No synthesis or layout run has been made yet.
