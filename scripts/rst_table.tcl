proc table {channel title header rows} {
  puts $channel ".. list-table:: $title"
  puts $channel "   :header-rows: 1"
  puts $channel ""
  foreach row [concat [list $header] $rows] {
    set first 1
    foreach cell $row {
      puts $channel [expr {$first ? "   * - $cell" : "     - $cell"}]
      set first 0
    }
  }
  puts $channel ""
}
