# ============================================================================
# port_buffers.tcl
# A buffer of its own on every output port that logic drives directly
# ============================================================================

# Sign-off's electrical check wants each output port driven by a buffer. The
# scan outputs leave the AND gates that join them with test_mode, so the
# flow's buffer_ports, which runs before scan stitching, does not reach them.
# Outputs that a hardened block or a buffer already drives are left alone.
namespace eval port_buffers {
  proc insert {cell prefix} {
    set block [ord::get_db_block]
    set count 0
    foreach bterm [$block getBTerms] {
      if {[$bterm getIoType] ne "OUTPUT"} {
        continue
      }
      set net [$bterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      set driver "NULL"
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq "NULL"} {
        continue
      }
      set master [[$driver getInst] getMaster]
      if {[$master isBlock] || [string match BUF* [$master getName]]} {
        continue
      }
      insert_buffer -buffer_cell $cell -net [$net getName] \
        -buffer_name ${prefix}[incr count]
    }
    check
    return $count
  }

  # Each output port must now be driven by a buffer or a block
  proc check {} {
    set block [ord::get_db_block]
    foreach bterm [$block getBTerms] {
      if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
        continue
      }
      foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set master [[$iterm getInst] getMaster]
          if {![$master isBlock] && ![string match BUF* [$master getName]]} {
            error "port_buffers: [$bterm getName] still driven by [[$iterm getInst] getName] ([$master getName])"
          }
        }
      }
    }
  }
}
