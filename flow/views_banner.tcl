# ============================================================================
# views_banner.tcl  Banner and header of each written view
# ============================================================================

# Lines of text wrapped to the banner's width
proc wrap_text {text {width 74}} {
  set lines {}
  set line ""
  foreach word [regexp -all -inline {\S+} $text] {
    if {$line ne "" && [string length "$line $word"] > $width} {
      lappend lines $line
      set line $word
    } elseif {$line eq ""} {
      set line $word
    } else {
      append line " $word"
    }
  }
  if {$line ne ""} {
    lappend lines $line
  }
  return $lines
}

# The ruled banner of a view, its generator and notes, one paragraph each,
# as comments of the view's format (hash or liberty)
proc view_banner {path description script notes {style hash}} {
  set rule [string repeat = 76]
  set lines [list $rule "[file tail $path]  $description" $rule]
  set paragraphs [concat [list "Generated file: make views writes it with $script from the final routed database, and make views-commit copies it into views/."] $notes]
  foreach paragraph $paragraphs {
    lappend lines {*}[wrap_text $paragraph] ""
  }
  set lines [lrange $lines 0 end-1]

  set text ""
  if {$style eq "liberty"} {
    append text "/* [lindex $lines 0]\n"
    foreach line [lrange $lines 1 end] {
      append text [string trimright "   $line"] "\n"
    }
    append text "*/\n"
  } else {
    foreach line $lines {
      append text [string trimright "# $line"] "\n"
    }
  }
  return $text
}

# Puts the banner in place of whatever the writer put ahead of the first
# line that matches start, so that no tool stamp or date stays in the view.
proc replace_header {path start banner} {
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp -indices -line -- $start $text range]} {
    error "$path has no line that matches '$start'"
  }
  set file [open $path w]
  puts -nonewline $file $banner
  puts -nonewline $file [string range $text [lindex $range 0] end]
  close $file
}
