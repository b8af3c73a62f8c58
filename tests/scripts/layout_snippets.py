"""Small LEF and DEF texts for the tests of the layout scripts."""

LEF = """VERSION 5.8 ;
PROPERTYDEFINITIONS
  MACRO kind STRING ;
END PROPERTYDEFINITIONS

SITE unit
  CLASS CORE ;
  SIZE 0.5 BY 4 ;
END unit

MACRO buffer
  CLASS CORE ;
  SIZE 2 BY 4 ;
  SITE unit ;
  PIN A
    DIRECTION INPUT ;
  END A
END buffer

MACRO logic
  CLASS CORE ;
  SIZE 5 BY 4 ;
END logic

MACRO tie
  CLASS CORE TIELOW ;
  SIZE 1 BY 4 ;
END tie

MACRO filler
  CLASS CORE SPACER ;
  SIZE 0.5 BY 4 ;
END filler

MACRO diode
  CLASS CORE ANTENNACELL ;
  SIZE 1 BY 4 ;
END diode

MACRO memory
  CLASS BLOCK ;
  SIZE 40 BY 20 ;
  PIN A_CLK
    DIRECTION INPUT ;
  END A_CLK
END memory

END LIBRARY
"""


def layout(components, rows=True):
    """A DEF with a core of 100 x 40 um (ten rows of 200 sites) and the given components."""
    lines = ["VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "DESIGN top ;", "UNITS DISTANCE MICRONS 1000 ;",
             "DIEAREA ( 0 0 ) ( 110000 50000 ) ;"]
    if rows:
        for row in range(10):
            lines.append("ROW ROW_%d unit 5000 %d %s DO 200 BY 1 STEP 500 0 ;"
                         % (row, 5000 + 4000 * row, "FS" if row % 2 else "N"))
    lines.append("COMPONENTS %d ;" % len(components))
    for index, (name, master) in enumerate(components):
        lines.append("    - %s %s + PLACED ( %d 5000 ) N ;" % (name, master, 5000 + 500 * index))
    lines += ["END COMPONENTS", "NETS 0 ;", "END NETS", "END DESIGN", ""]
    return "\n".join(lines)
